#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# shift_hold.py
# Worst shift-mode hold by class in a layout stage
# ----------------------------------------------------------------------------

import re
import sys

LINE = re.compile(r"endpoint (\S+) class \{([^}]*)\} slack (-?[0-9.]+)$")


def fail(message):
    print(f"FAIL shift timing: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: shift_hold.py LABEL SLACKS")
    label, path = sys.argv[1:]
    worst = {}
    done = False
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(f"no slack table {path}")
    for line in lines:
        if line.startswith("#"):
            continue
        if line.startswith("done "):
            done = True
            continue
        match = LINE.match(line)
        if not match:
            fail(f"{path}: cannot read '{line}'")
        end, group, slack = match.group(1), match.group(2), float(match.group(3))
        if group not in worst or slack < worst[group][0]:
            worst[group] = (slack, end)
    if not done:
        fail(f"{path}: no closing line, the session may have stopped")
    if not worst:
        print(f"shift: {label} no hold endpoint under 60 ps at the fast corner")
        return
    for group, (slack, end) in sorted(worst.items(), key=lambda item: item[1][0]):
        print(f"shift: {label} hold {slack:7.1f} ps  {group:<28} {end}")


if __name__ == "__main__":
    main()
