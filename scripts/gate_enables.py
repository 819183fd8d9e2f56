#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_enables.py
# Summary of the queue's clock-gate enables
# ----------------------------------------------------------------------------

import re
import sys


def fail(message):
    print(f"FAIL gate enables: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: gate_enables.py LABEL TABLE")
    label, path = sys.argv[1:]
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(f"no table {path}")
    if not lines or not lines[-1].startswith("done "):
        fail(f"{path} is cut short")
    reference = None
    gates = []
    for line in lines[:-1]:
        fields = line.split()
        if fields[0] == "reference" and len(fields) == 3:
            reference = (fields[1], float(fields[2]))
        elif fields[0] == "gate" and len(fields) == 6:
            clock = None if fields[3] == "ideal" else float(fields[3])
            gates.append((float(fields[5]), fields[1], clock))
        else:
            fail(f"{path}: cannot read '{line}'")
    if reference is None or not gates:
        fail(f"{path}: no reference or no gate")
    gates.sort()
    clocks = [clock for _, _, clock in gates if clock is not None]
    clock_text = f"CLK {min(clocks):.1f} to {max(clocks):.1f} ps" if clocks else "ideal clocks"
    print(f"gates: {label}: {len(gates)} gates, {clock_text}, reference {reference[0]} at {reference[1]:.1f} ps")
    print(f"gates: {label}: worst enable setup {gates[0][0]:.1f} ps at {gates[0][1]}, best {gates[-1][0]:.1f} ps")


if __name__ == "__main__":
    main()
