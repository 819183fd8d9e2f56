#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_states.py
# Verdict over the four-state reset runs
# ----------------------------------------------------------------------------

import re
import sys

CHECK = "reset states"


def main():
    runs = sys.argv[1:]
    if not runs:
        print(f"FAIL {CHECK}: no run named")
        return 1

    problems = []
    samples = 0
    orders = []
    for run in runs:
        try:
            with open(f"{run}.log", errors="replace") as handle:
                log = handle.read()
            with open(f"{run}.status") as handle:
                status = int(handle.read().strip())
        except (OSError, ValueError) as error:
            problems.append(f"{run}: {error}")
            continue

        verdict = re.search(r"^RESET release (\S+) samples (\d+) failed (\d+)\s*$", log, re.M)
        if not verdict:
            problems.append(f"{run}.log: the bench gave no verdict (exit {status})")
            continue
        order, count, failed = verdict.group(1), int(verdict.group(2)), int(verdict.group(3))
        orders.append(order)
        samples += count
        for line in re.findall(r"^OUTPUT .*$", log, re.M):
            problems.append(f"release {order}: {line[7:]}")

        # Anything else that ended the run badly, such as a failed assertion
        # in the design, counts apart from the outputs
        if status != 0 and failed == 0:
            problems.append(f"release {order}: the simulator exited with {status}, see {run}.log")
        if count == 0:
            problems.append(f"release {order}: no sample was taken")

    figure = f"8 control outputs over {samples} samples in {len(orders)} runs (release {', '.join(orders)})"
    if problems:
        for problem in problems:
            print(f"reset: {problem}")
        print(f"FAIL {CHECK}: {figure}; {len(problems)} problems")
        return 1
    print(f"PASS {CHECK}: {figure}, each known after every reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
