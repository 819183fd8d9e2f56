#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slack_classes.py
# Worst setup and hold of a sign-off run, by path class
# ----------------------------------------------------------------------------

import sys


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
    ports = set()
    worst = {}
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(f"no timing table {path}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "port":
            ports.add(fields[1])
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) != 7:
            fail(f"unparsed slack line in {path}: {line}")
        slack = float(fields[4]) * 1000
        end, start = fields[5], fields[6]
        group = path_class(start, end, ports)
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
