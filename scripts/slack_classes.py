#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slack_classes.py
# Worst setup and hold of a sign-off run, by path class
# ----------------------------------------------------------------------------

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import signoff_timing  # noqa: E402


def fail(message):
    print(f"FAIL slack classes: {message}")
    sys.exit(1)


def path_class(start, end, ports):
    if start in ports:
        return "input port"
    if end in ports:
        return "output port"
    if "/" in start.split("$")[0] or "/" in end.split("$")[0].rsplit("/", 1)[0]:
        return "macro or partition pin"
    return "register to register"


def read(path, side):
    table = signoff_timing.read(path, "slack classes")
    worst = {}
    for row_side, kind, slack_ns, end, start in table.slacks:
        if row_side != side:
            continue
        slack = slack_ns * 1000
        group = path_class(start, end, table.ports)
        if group not in worst or slack < worst[group][0]:
            worst[group] = (slack, start, end)
    if not worst:
        fail(f"no {side} slack in {path}")
    return worst


def main():
    if len(sys.argv) < 2:
        fail("usage: slack_classes.py RUN_FOLDER ...")
    for run in sys.argv[1:]:
        for side, corner, label in (("max", "SS", "setup"), ("min", "FF", "hold")):
            worst = read(f"{run}/timing/func/{corner}/sta.tsv", side)
            for group, (slack, start, end) in sorted(worst.items(), key=lambda item: item[1][0]):
                print(f"{run.rstrip('/').split('/')[-1]:<22} {label:<5} {group:<20} {slack:8.1f}  {start} -> {end}")


if __name__ == "__main__":
    main()
