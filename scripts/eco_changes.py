#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_changes.py
# Instances an ECO changed, against the change budget
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_components  # noqa: E402

CHECK = "eco changes"


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    return 1


def place(component):
    return component.x, component.y, component.orientation


def main():
    parser = argparse.ArgumentParser(description="compare the base and ECO layouts of a level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="the routed DEF before the ECO")
    parser.add_argument("--eco", required=True, help="the routed DEF after the ECO")
    parser.add_argument("--limit-pct", type=float, required=True,
                        help="largest share of the base instances that may change")
    parser.add_argument("--skip", action="append", default=[],
                        help="master pattern left out of the count, such as taps and fillers")
    parser.add_argument("--report", help="file that lists every changed instance")
    arguments = parser.parse_args()

    layouts = {}
    for role, path in (("base", arguments.base), ("eco", arguments.eco)):
        layouts[role] = {name: component for name, component in def_components.read(path, CHECK).items()
                         if not any(fnmatch.fnmatchcase(component.master, pattern) for pattern in arguments.skip)}
    base, eco = layouts["base"], layouts["eco"]
    if not base:
        return fail(f"{arguments.level}: {arguments.base} holds no instance to count")

    # A change of status alone, such as PLACED to FIXED, is no move
    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    for name, component in eco.items():
        if name not in base:
            changes["added"].append(name)
        elif base[name].master != component.master:
            changes["resized"].append(name)
        elif place(base[name]) != place(component):
            changes["moved"].append(name)
    changes["removed"] = [name for name in base if name not in eco]

    if arguments.report:
        with open(arguments.report, "w") as handle:
            for kind, names in changes.items():
                for name in sorted(names):
                    handle.write(f"{kind} {name}\n")

    changed = sum(len(names) for names in changes.values())
    share = 100.0 * changed / len(base)
    counts = ", ".join(f"{len(names)} {kind}" for kind, names in changes.items())
    line = (f"{arguments.level}: {changed} of {len(base)} instances changed ({share:.2f}%), "
            f"{counts}; limit {arguments.limit_pct:.1f}%")
    if share > arguments.limit_pct:
        return fail(line)
    print(f"PASS {CHECK}: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
