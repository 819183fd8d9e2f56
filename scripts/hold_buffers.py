#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_buffers.py
# Hold buffers of a routed level, counted by cause
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_components  # noqa: E402

CHECK = "hold buffers"
PLATFORM_LEF = "/opt/orfs/flow/platforms/asap7/lef/*.lef"
PARTITIONS = ("nbms_slice", "nbms_xbar")
HOLD = re.compile(r"hold\d+$")
REPEATER_NAME = re.compile(r"(hold|rebuffer|input|output)\d+$")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(rf"module\s+({NAME})\s*\((.*)\)", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire)\b\s*(?:\[(\d+):(\d+)\])?\s*(.+)", re.S)
INSTANCE = re.compile(rf"({NAME})\s+({NAME})\s*\((.*)\)", re.S)
PIN = re.compile(r"\s*\.(\w+)\s*\(([^()]*)\)\s*(,|$)")
BIT = re.compile(rf"({NAME})\s*(?:\[(\d+)(?::(\d+))?\])?|(\d*'[bBoOdDhH][0-9a-fA-FxXzZ_]+)")


class ParseError(Exception):
    pass


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


# ============================================================================
# Pin directions
# ============================================================================

def read_directions(paths):
    """Direction of every pin of every LEF macro, buses folded to one name."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                    pin = None
    return directions


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
        body, end, rest = text.rpartition("endmodule")
        if not end or rest.strip():
            raise ParseError(f"{path}: no endmodule at the end, the file may be cut short")
        self.name = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        line = 1
        for statement in body.split(";"):
            start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
            line += statement.count("\n")
            statement = statement.strip()
            if statement and not self.statement(statement):
                raise ParseError(f"{path}:{start}: cannot parse {statement[:60]!r}")
        if self.name is None:
            raise ParseError(f"{path}: no module")

    def statement(self, text):
        if self.name is None:
            match = MODULE.fullmatch(text)
            if match:
                self.name = match.group(1)
            return match
        match = DECLARATION.fullmatch(text)
        if match:
            keyword, high, low, names = match.groups()
            for name in names.split(","):
                name = name.strip()
                if not re.fullmatch(NAME, name):
                    return None
                if high is not None:
                    self.ranges[name] = (int(high), int(low))
                if keyword != "wire":
                    self.ports.update((bit, keyword) for bit in self.bits(name))
            return match
        match = INSTANCE.fullmatch(text)
        if not match:
            return None
        master, name, connections = match.groups()
        pins = {}
        position = 0
        while position < len(connections.rstrip()):
            pin = PIN.match(connections, position)
            if not pin:
                return None
            pins[pin.group(1)] = self.expression(pin.group(2))
            if None in pins[pin.group(1)]:
                return None
            position = pin.end()
        self.instances[name.lstrip("\\")] = (master, pins)
        return match

    def bits(self, name, high=None, low=None):
        if high is None:
            if name not in self.ranges:
                return [name]
            high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, text):
        """Net of each bit of a connection, None where one cannot be read."""
        text = text.strip()
        if text.startswith("{") and text.endswith("}"):
            text = text[1:-1]
        found = []
        for item in text.split(",") if text else []:
            match = BIT.fullmatch(item.strip())
            if not match:
                return [None]
            name, high, low, constant = match.groups()
            if constant:
                found.append(f"constant {constant}")
            elif high is None:
                found += self.bits(name.lstrip("\\"))
            else:
                found += self.bits(name.lstrip("\\"), int(high), int(low if low else high))
        return found


# ============================================================================
# Connectivity
# ============================================================================

def base_cell(master):
    return CELL_SUFFIX.sub("", master)


class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.drivers = {}
        self.loads = {}
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.drive(bit, ("port", bit))
            else:
                self.loads.setdefault(bit, []).append(("port", bit))
        for name, (master, pins) in netlist.instances.items():
            if master not in directions:
                raise ParseError(f"no LEF macro {master} for instance {name} (add it with --lef)")
            for pin, bits in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise ParseError(f"no pin {pin} on {master} for instance {name}")
                for bit in bits:
                    if direction == "output":
                        self.drive(bit, (name, pin))
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    def drive(self, bit, source):
        if bit in self.drivers:
            raise ParseError(f"net {bit} has two drivers")
        self.drivers[bit] = source

    def repeater(self, name):
        """Input and output net of a buffer or inverter, else None."""
        master, pins = self.netlist.instances[name]
        if not (base_cell(master).startswith(("BUF", "INV", "HB")) or REPEATER_NAME.match(name)):
            return None
        inputs = [bits for pin, bits in pins.items() if self.directions[master][pin] == "input"]
        outputs = [bits for pin, bits in pins.items() if self.directions[master][pin] == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0][0], outputs[0][0]

    def source(self, name):
        net = self.repeater(name)[0]
        seen = set()
        while net not in seen:
            seen.add(net)
            if net.startswith("constant"):
                return ("constant", net)
            if net not in self.drivers:
                raise ParseError(f"net {net} before {name} has no driver")
            driver = self.drivers[net]
            if driver[0] == "port" or self.repeater(driver[0]) is None:
                return driver
            net = self.repeater(driver[0])[0]
        raise ParseError(f"repeater loop before {name}")

    def sinks(self, name):
        found = []
        pending = [self.repeater(name)[1]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                hop = None if load[0] == "port" else self.repeater(load[0])
                if hop:
                    pending.append(hop[1])
                else:
                    found.append(load)
        return found


# ============================================================================
# Causes
# ============================================================================

def role(graph, end):
    name, pin = end
    if name in ("port", "constant"):
        return name
    master = graph.netlist.instances[name][0]
    if master in PARTITIONS:
        return "partition"
    if master.startswith("fakeram"):
        return "sram"
    if base_cell(master).startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC", "ICG")):
        return {"CLK": "clock", "SI": "scan", "SE": "scan enable"}.get(pin, "register")
    return "logic"


def group(name, detail):
    """Port group (dec_*) or partition (u_slice_*) of a row."""
    name = name.split("[")[0]
    if detail:
        return name
    if name.startswith("u_"):
        return re.sub(r"_\d+$", "_*", name)
    prefix, _, rest = name.partition("_")
    return name if rest in ("", "n") else f"{prefix}_*"


def cause(graph, hold, detail):
    source = graph.source(hold)
    driver = role(graph, source)
    ends = {}
    for sink in graph.sinks(hold):
        ends.setdefault(role(graph, sink), sink)

    # A chain fed from an input port counts under that port whatever it
    # drives. Any other chain takes the first of the classes below that
    # one of its sinks matches.
    if driver == "port":
        return f"input ports {group(source[1], detail)}"
    if "scan" in ends and driver in ("register", "partition"):
        return "scan shift hops"
    if "register" in ends and driver in ("register", "logic"):
        return "register to register"
    if "register" in ends and driver == "partition":
        return f"{group(source[0], detail)} outputs to registers"
    if "register" in ends and driver == "sram":
        return "SRAM outputs to registers"
    if "port" in ends:
        return f"output ports {group(ends['port'][1], detail)}"
    if "sram" in ends:
        return "SRAM inputs"
    if "partition" in ends:
        return f"{group(ends['partition'][0], detail)} inputs"
    if set(ends) == {"logic"} and driver in ("register", "logic", "partition"):
        return "combinational gate inputs"
    raise ParseError(f"cannot classify {hold}: driver {driver} {'/'.join(source)},"
                     f" sinks {', '.join(sorted(ends)) or 'none'}")


def rank(label):
    order = ("scan", "register", ".* outputs to registers", "input", "output",
             "SRAM inputs", "u_.* inputs", "combinational")
    first = next((index for index, word in enumerate(order) if re.match(word, label)), len(order))
    return first, label


def def_holds(path):
    """Hold buffers placed in the COMPONENTS section of a DEF."""
    return sum(1 for name in def_components.read(path, CHECK) if HOLD.match(name))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a routed level, counted by cause.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[], help="block abstracts, added to the platform LEF")
    parser.add_argument("--def", dest="def_path", help="cross-check the total against this DEF")
    parser.add_argument("--detail", action="store_true", help="rows by port bus and partition instance")
    parser.add_argument("--tsv")
    args = parser.parse_args()

    # Block abstracts
    blocks = [os.path.join(os.path.dirname(os.path.abspath(args.netlist)), "..", name, "views", f"{name}.lef")
              for name in PARTITIONS if name != args.level]
    lefs = sorted(glob.glob(PLATFORM_LEF)) + [path for path in blocks if os.path.exists(path)] + args.lef

    try:
        directions = read_directions(lefs)
        netlist = Netlist(args.netlist)
        if netlist.name != args.level:
            raise ParseError(f"{args.netlist} holds module {netlist.name}, not {args.level}")
        graph = Graph(netlist, directions)
        holds = [name for name in netlist.instances if HOLD.match(name)]
        counts = Counter()
        for name in holds:
            if graph.repeater(name) is None:
                raise ParseError(f"cannot classify {name}: {netlist.instances[name][0]} is not a buffer")
            counts[cause(graph, name, args.detail)] += 1
        placed = def_holds(args.def_path) if args.def_path else len(holds)
    except (OSError, ParseError) as error:
        fail(error)

    # Rows always shown
    for label in ("scan shift hops", "register to register"):
        counts.setdefault(label, 0)
    masters = {master for master, _ in netlist.instances.values()}
    if any(master.startswith("fakeram") for master in masters):
        counts.setdefault("SRAM inputs", 0)
    if not args.detail and any(bit.startswith("dec_") and way == "input" for bit, way in netlist.ports.items()):
        counts.setdefault("input ports dec_*", 0)
    for name, (master, _) in netlist.instances.items():
        if master in PARTITIONS:
            counts.setdefault(f"{group(name, args.detail)} inputs", 0)

    total = sum(counts.values())
    if total != len(holds) or total != placed:
        fail(f"rows sum to {total}, netlist has {len(holds)}, DEF has {placed}")

    rows = [(label, counts[label], counts[label] / total if total else 0.0)
            for label in sorted(counts, key=rank)]
    width = max(len(label) for label, _, _ in rows + [("total", 0, 0)])
    print(f"Hold buffers of {args.level}")
    print(f"{'cause':<{width}}  {'count':>6}  {'share':>6}")
    for label, count, share in rows:
        print(f"{label:<{width}}  {count:>6}  {share:>6.1%}")
    print(f"{'total':<{width}}  {total:>6}  {1:>6.1%}")
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("level\tcause\tcount\tshare\n")
            for label, count, share in rows + [("total", total, 1.0)]:
                handle.write(f"{args.level}\t{label}\t{count}\t{share:.4f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
