#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_loss.py
# Hold slack lost from global routing to extraction, by class
# ----------------------------------------------------------------------------

import os
import re
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import slack_table  # noqa: E402


def fail(message):
    print(f"FAIL hold loss: {message}")
    sys.exit(1)


def read(path):
    slacks = {pin: (name, slack) for pin, name, slack in slack_table.read(path, "hold loss")}
    if not slacks:
        fail(f"{path}: no endpoints")
    return slacks


def class_group(name):
    return re.sub(r"^(input|output|shift input|partition input|partition output) .*", r"\1 ports", name) \
        if not name.startswith(("input dec_", "input lane_", "output dec_", "partition output conv_")) else name


def main():
    if len(sys.argv) != 4:
        fail("usage: hold_loss.py LEVEL GLOBAL_ROUTE_SLACKS EXTRACTED_SLACKS")
    level, routed, extracted = sys.argv[1:]
    before = read(routed)
    after = read(extracted)
    losses = defaultdict(list)
    for pin, (name, slack) in after.items():
        if slack > 30.0 or pin not in before:
            continue
        losses[class_group(name)].append(before[pin][1] - slack)
    print(f"Hold slack lost from global route to extraction, {level}, fast corner, endpoints under 30 ps")
    print(f"{'class':<34} {'count':>6} {'mean':>6} {'p95':>6} {'max':>6}")
    for name in sorted(losses):
        values = sorted(losses[name])
        p95 = values[min(len(values) - 1, int(0.95 * len(values)))]
        print(f"{name:<34} {len(values):>6} {sum(values) / len(values):>6.2f} {p95:>6.2f} {values[-1]:>6.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
