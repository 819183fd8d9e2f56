#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# shift_hold.py
# Worst shift-mode hold by class in a layout stage
# ----------------------------------------------------------------------------

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import slack_table  # noqa: E402


def fail(message):
    print(f"FAIL shift timing: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: shift_hold.py LABEL SLACKS")
    label, path = sys.argv[1:]
    worst = {}
    for end, group, slack in slack_table.read(path, "shift timing"):
        if group not in worst or slack < worst[group][0]:
            worst[group] = (slack, end)
    if not worst:
        print(f"shift: {label} no hold endpoint under 60 ps at the fast corner")
        return
    for group, (slack, end) in sorted(worst.items(), key=lambda item: item[1][0]):
        print(f"shift: {label} hold {slack:7.1f} ps  {group:<28} {end}")


if __name__ == "__main__":
    main()
