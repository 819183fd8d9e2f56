#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py
# Scan chains traced from a netlist, and the shift verdict
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
import traceback

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CHECK = "scan chains"
FLAVORS = ("R", "L", "SL")
SHIFT_PORTS = ("scan_en", "test_mode")

# Pattern that each chain shifts ahead of a steady alternation: alternating
# bits, then a walking one in zeros and a walking zero in ones, each at a
# position of its own chain so that crossed chains show
ALTERNATING = 16
WINDOW = 32
PATTERN = ALTERNATING + 2 * WINDOW


class ScanError(Exception):
    pass


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


# ============================================================================
# Netlists
# ============================================================================

def is_cell(master):
    return re.search(r"_ASAP7_75t_(R|L|SL)$", master) is not None


def base_name(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def is_scan_flop(master):
    return is_cell(master) and base_name(master).startswith("SDFH")


def is_flop(master):
    return is_cell(master) and re.match(r"(SDF|DFF|ASYNC)", base_name(master)) is not None


def is_inverter(master):
    return is_cell(master) and re.match(r"(INV|CKINV)", base_name(master)) is not None


def is_buffer(master):
    return is_cell(master) and re.match(r"(BUF|HB)", base_name(master)) is not None


def netlist_path(build, level, stage):
    if stage == "auto":
        final = os.path.join(build, level, "6_final.v")
        return final if os.path.exists(final) else os.path.join(build, level, "3_place.v")
    return os.path.join(build, level, f"{stage}.v")


def load_level(build, level, stage):
    paths = {}
    pending = [level]
    modules = {}
    while pending:
        name = pending.pop()
        path = netlist_path(build, name, stage)
        if not os.path.exists(path):
            raise ScanError(f"no netlist {path}")
        found = netlist.read([path])
        if name not in found:
            raise ScanError(f"{path} holds no module {name}")
        paths[name] = path
        modules.update(found)
        for instance in found[name].instances:
            master = instance.master
            if is_cell(master) or master.startswith("fakeram") or master in modules or master in pending:
                continue
            pending.append(master)
    return modules, paths


# ============================================================================
# Chain tracing
# ============================================================================

def next_stops(module, bit, modules):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    stops = []
    seen = set()
    frontier = [(bit, 0)]
    while frontier:
        net, inversions = frontier.pop()
        if module.find(net) in seen:
            continue
        seen.add(module.find(net))
        for port_bit in module.port_bits_on(net, "output"):
            if port_bit.startswith("scan_out["):
                stops.append(("port", port_bit, inversions))
        for instance, pin, position in module.pins_on(net):
            master = instance.master
            if is_scan_flop(master) and pin == "SI":
                stops.append(("flop", instance, inversions))
            elif (is_buffer(master) or is_inverter(master)) and pin == "A":
                output = instance.pins.get("Y") or []
                if output and output[0] is not None:
                    frontier.append((output[0], inversions + (1 if is_inverter(master) else 0)))
            elif master in modules:
                port_bit = modules[master].port_bits(pin)[position]
                if port_bit.startswith("scan_in["):
                    stops.append(("block", (instance, port_bit), inversions))
    return stops


def trace_module(module, modules, chains_of):
    """{scan_in bit: (scan_out bit, flops, inversions, flop names)} of one module."""
    flops_total = sum(1 for instance in module.instances if is_scan_flop(instance.master))
    on_chain = {}
    chains = {}
    inputs = module.port_bits("scan_in") if "scan_in" in module.directions else []
    for port_bit in sorted(inputs, key=bit_index):
        bit = port_bit
        flops = 0
        inversions = 0
        names = []
        while True:
            stops = next_stops(module, bit, modules)
            if not stops:
                raise ScanError(f"{module.name}: the chain from {port_bit} breaks after {flops} flops")
            if len(stops) > 1:
                where = ", ".join(describe(stop) for stop in stops[:4])
                raise ScanError(f"{module.name}: the chain from {port_bit} forks after {flops} flops ({where})")
            kind, target, extra = stops[0]
            inversions += extra
            if kind == "port":
                chains[port_bit] = (target, flops, inversions, names)
                break
            if kind == "flop":
                if target.name in on_chain:
                    raise ScanError(f"{module.name}: {target.name} lies on the chains from {on_chain[target.name]} and {port_bit}")
                on_chain[target.name] = port_bit
                names.append(target.name)
                flops += 1
                inversions += 1
                bit = target.pins["QN"][0] if target.pins.get("QN") else None
                if bit is None:
                    raise ScanError(f"{module.name}: {target.name} drives nothing from QN")
            else:
                instance, block_in = target
                block_chains = chains_of[instance.master]
                if block_in not in block_chains:
                    raise ScanError(f"{instance.master} has no chain from {block_in}")
                block_out, block_flops, block_inversions, _ = block_chains[block_in]
                key = f"{instance.name}/{block_in}"
                if key in on_chain:
                    raise ScanError(f"{module.name}: {key} is entered twice")
                on_chain[key] = port_bit
                names.append(f"{instance.name}/{block_in}")
                flops += block_flops
                inversions += block_inversions
                index = modules[instance.master].port_bits("scan_out").index(block_out)
                bit = instance.pins["scan_out"][index]
            if flops > flops_total + 10 ** 6:
                raise ScanError(f"{module.name}: the chain from {port_bit} does not end")
    left_out = [instance.name for instance in module.instances
                if is_scan_flop(instance.master) and instance.name not in on_chain]
    return chains, flops_total, left_out


def describe(stop):
    kind, target, _ = stop
    if kind == "port":
        return target
    if kind == "flop":
        return target.name
    return f"{target[0].name}/{target[1]}"


def trace(modules, top):
    chains_of = {}
    summary = {}
    order = []

    def visit(name):
        if name in chains_of:
            return
        for instance in modules[name].instances:
            if instance.master in modules:
                visit(instance.master)
        chains, flops_total, left_out = trace_module(modules[name], modules, chains_of)
        chains_of[name] = chains
        summary[name] = (flops_total, left_out)
        order.append(name)

    visit(top)
    return chains_of, summary, order


def bit_index(port_bit):
    return int(re.search(r"\[(\d+)\]$", port_bit).group(1))


# ============================================================================
# Simulation inputs
# ============================================================================

def cell_library(kit_models, path, used):
    """The kit's RVT models, repeated for the LVT and SLVT flavors."""
    sources = sorted(name for name in os.listdir(kit_models)
                     if re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", name))
    if not sources:
        raise ScanError(f"no cell models in {kit_models}")
    primitives = {}
    modules = []
    for name in sources:
        with open(os.path.join(kit_models, name)) as handle:
            text = handle.read()
        for body in re.findall(r"^primitive\b.*?^endprimitive\b", text, re.S | re.M):
            primitives.setdefault(re.match(r"primitive\s+(\w+)", body).group(1), body)
        modules += re.findall(r"^module\b.*?^endmodule\b", text, re.S | re.M)
    with open(os.path.join(kit_models, "empty.v")) as handle:
        modules += re.findall(r"^module\b.*?^endmodule\b", handle.read(), re.S | re.M)

    # Flop outputs get 10 ps. The cells are otherwise zero-delay, so a flop
    # behind a clock gate or tree buffer sees its edge a few events after the
    # flop in front of it, and could take that flop's new value.
    delayed = []
    for text in modules:
        if re.search(r"\baltos_dff", text):
            text = re.sub(r"^(\s*)buf \((Q|QN),", r"\1buf #(0.01) (\2,", text, flags=re.M)
        delayed.append(text)

    # Physical cells without a model have no pins, and get an empty one
    defined = {re.match(r"module\s+(\w+)", text).group(1) for text in delayed}
    defined = {name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}") for name in defined for flavor in FLAVORS}
    empty = []
    for master in sorted(used - defined):
        if re.match(r"(TAPCELL|FILLER|DECAP)", base_name(master)):
            empty.append(f"module {master};\nendmodule\n")
        else:
            raise ScanError(f"no cell model of {master} in {kit_models}")

    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            handle.write(text + "\n\n")
        for flavor in FLAVORS:
            for text in delayed:
                handle.write("`celldefine\n")
                handle.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}") + "\n")
                handle.write("`endcelldefine\n\n")
        for text in empty:
            handle.write(text + "\n")


def write_wrapper(module, clocks, resets, path):
    inputs = [port for port in module.port_order if module.directions.get(port) == "input"]
    missing = [port for port in ("scan_en", "scan_in") + tuple(clocks) if port not in inputs]
    if missing or "scan_out" not in module.directions:
        raise ScanError(f"{module.name} lacks the ports {', '.join(missing + ['scan_out'])}")
    chains = len(module.port_bits("scan_in"))
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_dut (",
        "  input  wire shift_clock,",
        f"  input  wire [{chains - 1}:0] scan_in,",
        f"  output wire [{chains - 1}:0] scan_out",
        ");",
        "",
        f"  {module.name} u_dut (",
    ]
    connections = []
    for port in module.port_order:
        if module.directions.get(port) == "output":
            connections.append(f"    .{port}({port if port == 'scan_out' else ''})")
            continue
        width = len(module.port_bits(port))
        if port in clocks:
            value = "shift_clock"
        elif port == "scan_in":
            value = "scan_in"
        elif port in SHIFT_PORTS:
            value = "1'b1"
        elif port in resets:
            value = f"{width}'b{resets[port] * width}"
        else:
            value = f"{width}'b0"
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return chains


def write_plan_package(plan, path):
    lengths = ", ".join(str(chain["flops"]) for chain in plan)
    inverted = ", ".join(str(chain["inverted"]) for chain in plan)
    lines = [
        "package scan_plan;",
        "",
        f"  localparam int CHAINS  = {len(plan)};",
        f"  localparam int PATTERN = {PATTERN};",
        f"  localparam int ALTERNATING = {ALTERNATING};",
        f"  localparam int WINDOW  = {WINDOW};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};",
        "",
        "endpackage",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def design_ports(design_file):
    with open(design_file) as handle:
        design = json.load(handle)
    clocks = [clock["port"] for clock in design.get("clocks", [])]
    resets = {}
    for reset in [design.get("reset")] + (design.get("more_resets") or []):
        if reset:
            resets[reset["port"]] = "0" if reset.get("active") == "high" else "1"
    return clocks, resets, design.get("macros", [])


def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    for stale in ("plan.json", "verdict"):
        if os.path.exists(os.path.join(arguments.out, stale)):
            os.remove(os.path.join(arguments.out, stale))
    modules, paths = load_level(arguments.build, arguments.level, arguments.stage)
    chains_of, summary, order = trace(modules, arguments.level)

    top = modules[arguments.level]
    plan = []
    for port_bit, (out_bit, flops, inversions, names) in chains_of[arguments.level].items():
        plan.append({
            "index": bit_index(port_bit),
            "scan_in": port_bit,
            "scan_out": out_bit,
            "flops": flops,
            "inverted": inversions % 2,
            "first": names[0] if names else "",
            "last": names[-1] if names else "",
        })
    plan.sort(key=lambda chain: chain["index"])
    if [chain["index"] for chain in plan] != list(range(len(plan))):
        raise ScanError("scan_in bits are not numbered from 0")

    clocks, resets, macros = design_ports(arguments.design)
    chains = write_wrapper(top, clocks, resets, os.path.join(arguments.out, "scan_dut.sv"))
    if chains != len(plan):
        raise ScanError(f"{chains} scan inputs but {len(plan)} chains traced")
    write_plan_package(plan, os.path.join(arguments.out, "scan_plan.sv"))
    used = {instance.master for module in modules.values() for instance in module.instances if is_cell(instance.master)}
    cell_library(arguments.kit_models, os.path.join(arguments.out, "cells.v"), used)

    models = []
    for name in sorted({instance.master for module in modules.values() for instance in module.instances
                        if instance.master.startswith("fakeram")}):
        model = os.path.join(arguments.macro_models, f"{name}.v")
        if not os.path.exists(model):
            raise ScanError(f"no model {model}")
        models.append(model)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for path in [os.path.join(arguments.out, "cells.v")] + models + [paths[name] for name in order] + [
                os.path.join(arguments.out, "scan_plan.sv"), os.path.join(arguments.out, "scan_dut.sv"),
                arguments.bench]:
            handle.write(path + "\n")

    record = {
        "level": arguments.level,
        "netlists": [paths[name] for name in order],
        "chains": plan,
        "modules": {name: {"scan_flops": summary[name][0], "left_out": summary[name][1]} for name in order},
        "other_flops": {name: sorted(instance.name for instance in modules[name].instances
                                     if is_flop(instance.master) and not is_scan_flop(instance.master))
                        for name in order},
    }
    with open(os.path.join(arguments.out, "plan.json"), "w") as handle:
        json.dump(record, handle, indent=1)

    for name in order:
        flops_total, left_out = summary[name]
        print(f"scan: {name:<11} {paths[name]}  {flops_total} scan flops, {len(chains_of[name])} chains, "
              f"{len(left_out)} left out, {len(record['other_flops'][name])} flops without scan")
    return 0


# ============================================================================
# Verdict
# ============================================================================

def judge(arguments):
    plan_file = os.path.join(arguments.out, "plan.json")
    if not os.path.exists(plan_file):
        fail(f"no traced chains ({plan_file})")
    with open(plan_file) as handle:
        record = json.load(handle)
    level = record["level"]
    stage = os.path.basename(record["netlists"][-1]).rsplit(".", 1)[0]
    if not os.path.exists(arguments.log):
        fail(f"{level}: no simulation log {arguments.log}")
    with open(arguments.log, errors="replace") as handle:
        log = handle.read()

    problems = []
    for name, module in record["modules"].items():
        if module["left_out"]:
            problems.append(f"{name}: {len(module['left_out'])} scan flops on no chain, e.g. {module['left_out'][0]}")
    for chain in record["chains"]:
        if chain["scan_out"] != f"scan_out[{chain['index']}]":
            problems.append(f"chain {chain['index']} ends at {chain['scan_out']}")
        if chain["flops"] == 0:
            problems.append(f"chain {chain['index']} holds no flop")

    results = {}
    for match in re.finditer(r"^CHAIN (\d+) length (\d+) errors (\d+) unknown (\d+) measured (-?\d+)\s*$", log, re.M):
        results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    for chain in record["chains"]:
        index = chain["index"]
        if index not in results:
            problems.append(f"chain {index}: no result in the simulation log")
            continue
        length, errors, unknown, measured = results[index]
        if length != chain["flops"]:
            problems.append(f"chain {index}: the bench shifted {length} flops, the netlist has {chain['flops']}")
        if errors or unknown:
            seen = f"measured length {measured}" if measured >= 0 else "no shift of the pattern matches"
            problems.append(f"chain {index}: {errors} wrong and {unknown} unknown bits, {seen}")
    if arguments.status != 0:
        problems.append(f"the simulator exited with {arguments.status}")
    if not re.search(r"^SHIFT DONE\s*$", log, re.M):
        problems.append("the bench did not finish")

    lengths = [chain["flops"] for chain in record["chains"]]
    flops = sum(module["scan_flops"] for module in record["modules"].values())
    figure = (f"{level} {stage}: {len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
              f"{flops} scan flops in {len(record['modules'])} netlist{'s' if len(record['modules']) != 1 else ''}")
    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        handle.write(f"{'chain':>5} {'flops':>6} {'inverted':>8}  first, last\n")
        for chain in record["chains"]:
            handle.write(f"{chain['index']:>5} {chain['flops']:>6} {chain['inverted']:>8}  "
                         f"{chain['first']}, {chain['last']}\n")
    if problems:
        for problem in problems[:20]:
            print(f"scan: {problem}")
        print(f"FAIL {CHECK}: {figure}; {len(problems)} problems")
        return 1
    print(f"PASS {CHECK}: {figure}")
    return 0


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan chains of a level's netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    prepare_command = commands.add_parser("prepare")
    prepare_command.add_argument("--level", required=True)
    prepare_command.add_argument("--stage", default="auto")
    prepare_command.add_argument("--build", default="build")
    prepare_command.add_argument("--design", required=True)
    prepare_command.add_argument("--kit-models", required=True)
    prepare_command.add_argument("--macro-models", default="sim")
    prepare_command.add_argument("--bench", default="scripts/scan_shift_tb.sv")
    prepare_command.add_argument("--out", required=True)

    judge_command = commands.add_parser("judge")
    judge_command.add_argument("--out", required=True)
    judge_command.add_argument("--log", required=True)
    judge_command.add_argument("--status", type=int, required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            return prepare(arguments)
        return judge(arguments)
    except (ScanError, netlist.NetlistError, OSError, ValueError, KeyError) as error:
        fail(str(error))
    except Exception:
        traceback.print_exc()
        fail("the script stopped on an error")


if __name__ == "__main__":
    sys.exit(main())
