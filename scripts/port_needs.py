#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# port_needs.py
# Port path needs from sign-off and flat timing
# ------------------------------------------------------------------------------
"""Print what each partition pin group needs inside its level and on the top.

The inside need of a group is the setup path from the budget's reference to
the port (outputs) or from the port to the first register (inputs), at the
slow corner, read from a sign-off run's timing table as the time that the
run allowed less the slack that it left. The wire need comes from a flat
session of scripts/port_needs.tcl.
"""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import signoff_timing  # noqa: E402

UNCERTAINTY_NS = 0.030


def fail(message):
    print(f"FAIL port needs: {message}")
    sys.exit(1)


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def inside_needs(run):
    path = f"{run}/timing/func/SS/sta.tsv"
    table = signoff_timing.read(path, "port needs")
    period = table.clocks.get("core_clk")
    worst = {}
    for side, kind, slack, end, start in table.slacks:
        if side != "max" or kind not in ("setup", "output setup"):
            continue
        for port in (end, start):
            if port in table.delays and "/" not in port:
                if port not in worst or slack < worst[port]:
                    worst[port] = slack
    if period is None:
        fail(f"no core clock in {path}")
    if not worst:
        fail(f"no port path in {path}")
    groups = {}
    for port, slack in worst.items():
        direction, outside = table.delays[port]
        need = period - UNCERTAINTY_NS - outside - slack
        key = (group_of(port), direction)
        if key not in groups or need > groups[key][0]:
            groups[key] = (need, outside, slack, port)
    return period, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", default=[], help="sign-off run folder")
    parser.add_argument("--wires", action="append", default=[], help="needs.txt of a flat session")
    args = parser.parse_args()
    if not args.run and not args.wires:
        fail("give --run or --wires")

    for run in args.run:
        period, groups = inside_needs(run)
        print(f"{run}: period {period * 1000:.2f} ps")
        print(f"  {'group':<22} {'dir':<6} {'outside':>8} {'slack':>8} {'inside':>8}  worst port")
        for (group, direction), (need, outside, slack, port) in sorted(groups.items(), key=lambda item: -item[1][0]):
            print(f"  {group:<22} {direction:<6} {outside * 1000:8.1f} {slack * 1000:8.1f} {need * 1000:8.1f}  {port}")

    pattern = re.compile(r"^group (\S+)/(\S+) (input|output) slack (-?[0-9.]+) wire (-?[0-9.]+) exit (\S+) entry (\S+)$")
    for wires in args.wires:
        try:
            lines = open(wires).read().splitlines()
        except OSError:
            fail(f"no wire table {wires}")
        if not lines or not lines[-1].startswith("done "):
            fail(f"{wires} is cut short")
        print(f"{wires}: top wire of the worst path through each group")
        worst = {}
        for line in lines[:-1]:
            if line.endswith(" unconstrained"):
                continue
            found = pattern.match(line)
            if not found:
                fail(f"unparsed line in {wires}: {line}")
            instance, group, direction, slack, wire, exit_pin, entry_pin = found.groups()
            block = re.sub(r"_\d+$", "", instance)
            key = (block, group, direction)
            if key not in worst or float(wire) > worst[key][0]:
                worst[key] = (float(wire), float(slack), exit_pin, entry_pin)
        for (block, group, direction), (wire, slack, exit_pin, entry_pin) in sorted(worst.items(), key=lambda item: -item[1][0]):
            print(f"  {block + '/' + group:<28} {direction:<6} wire {wire:7.1f}  slack {slack:7.1f}  {exit_pin} -> {entry_pin}")


if __name__ == "__main__":
    main()
