#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing_results.py
# Verdict over the flat timing sessions
# ----------------------------------------------------------------------------

import argparse
import os
import sys


def read_results(folders, fields, problems):
    """Fields of each session's result, in the order of the folders.

    A session without a readable result is left out and its reason added
    to problems, in step with what the caller adds for the rows before it.
    """
    for folder in folders:
        path = os.path.join(folder, "result.txt")
        if not os.path.exists(path):
            reason = "the session left no result"
            log = os.path.join(folder, "session.log")
            if os.path.exists(log):
                with open(log, errors="replace") as handle:
                    stops = [line.split(": ", 1)[-1] for line in handle.read().splitlines() if line.startswith("FAIL ")]
                if stops:
                    reason = stops[0]
            problems.append(f"{os.path.basename(folder)}: {reason}")
            continue
        with open(path) as handle:
            words = handle.read().split()
        if len(words) != fields:
            problems.append(f"{path}: {len(words)} fields, not {fields}")
            continue
        yield words


def verdict(check, figure, problems):
    if problems:
        print(f"FAIL {check}: {figure}; " + "; ".join(problems))
        return 1
    print(f"PASS {check}: {figure}")
    return 0


def flat(folders):
    check = "flat timing"
    problems = []
    rows = []
    for mode, corner, stage, setup, setup_failing, hold, hold_failing, parasitics in read_results(folders, 8, problems):
        rows.append((mode, corner, stage, float(setup), int(setup_failing), float(hold), int(hold_failing), parasitics))

    print(f"{'mode':<6} {'corner':<6} {'setup_ps':>9} {'failing':>8} {'hold_ps':>9} {'failing':>8}  parasitics")
    for mode, corner, stage, setup, setup_failing, hold, hold_failing, parasitics in rows:
        print(f"{mode:<6} {corner:<6} {setup:>9.1f} {setup_failing:>8} {hold:>9.1f} {hold_failing:>8}  {parasitics}")
        if setup < 0:
            problems.append(f"{mode} {corner} setup {setup:.1f} ps")
        if hold < 0:
            problems.append(f"{mode} {corner} hold {hold:.1f} ps")
    if not rows:
        print(f"FAIL {check}: no session ran")
        return 1

    stages = sorted({row[2] for row in rows})
    worst_setup = min(rows, key=lambda row: row[3])
    worst_hold = min(rows, key=lambda row: row[5])
    figure = (f"{'/'.join(stages)}, {len(rows)} sessions, worst setup {worst_setup[3]:.1f} ps ({worst_setup[0]} {worst_setup[1]}), "
              f"worst hold {worst_hold[5]:.1f} ps ({worst_hold[0]} {worst_hold[1]})")
    if any(row[7] == "none" for row in rows):
        figure += ", placed netlists without parasitics and with ideal clocks"
    elif any(row[7] == "tree_only" for row in rows):
        figure += ", clock tree without parasitics"
    return verdict(check, figure, problems)


def clocks(folders):
    check = "port clocks"
    problems = []
    rows = []
    for corner, registers, mean, spread, worst, over, bar, pin in read_results(folders, 8, problems):
        rows.append((corner, int(registers), float(mean), float(spread), float(worst), int(over), float(bar), pin))
        if int(over) > 0:
            problems.append(f"{corner}: {over} port registers more than {float(bar):.1f} ps from the mean, worst {float(worst):.1f} ps at {pin}")
    if not rows:
        print(f"FAIL {check}: " + ("; ".join(problems) or "no session ran"))
        return 1
    figure = ", ".join(f"{row[0]} {row[1]} registers at mean {row[2]:.1f} ps, worst {row[4]:.1f} ps off (limit {row[6]:.1f})"
                       for row in rows)
    return verdict(check, figure, problems)


def main():
    parser = argparse.ArgumentParser(description="Verdict over timing sessions")
    parser.add_argument("kind", choices=("flat", "clocks"))
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()
    return flat(arguments.folders) if arguments.kind == "flat" else clocks(arguments.folders)


if __name__ == "__main__":
    sys.exit(main())
