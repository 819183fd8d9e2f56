#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_places.py
# Macro places of an ECO against its base layout
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_components  # noqa: E402

CHECK = "macro places"


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    return 1


def read_macros(path, patterns):
    """Master, status, origin and orientation of each macro component."""
    macros = {}
    for name, component in def_components.read(path, CHECK).items():
        if not any(fnmatch.fnmatchcase(component.master, pattern) for pattern in patterns):
            continue
        if component.status is None:
            raise ValueError(f"macro {name} has no place")
        macros[name] = component
    return macros


def main():
    parser = argparse.ArgumentParser(description="hold an ECO's macros to their base places")
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="the routed DEF before the ECO")
    parser.add_argument("--eco", required=True, help="the routed DEF after the ECO")
    parser.add_argument("--macro", action="append", default=[], help="master pattern of a macro")
    parser.add_argument("--count", type=int, required=True, help="number of macros the level holds")
    arguments = parser.parse_args()

    layouts = {}
    for role, path in (("base", arguments.base), ("eco", arguments.eco)):
        try:
            layouts[role] = read_macros(path, arguments.macro)
        except ValueError as error:
            return fail(f"{arguments.level}: {path}: {error}")
    base, eco = layouts["base"], layouts["eco"]

    # Count first, so that an empty or unread section never passes
    if len(base) != arguments.count:
        return fail(f"{arguments.level}: {len(base)} macros in {arguments.base}, expected {arguments.count}")

    problems = []
    for name, record in sorted(base.items()):
        if name not in eco:
            problems.append(f"{name} is missing")
        elif eco[name] != record:
            problems.append(f"{name} was {' '.join(map(str, record))}, is {' '.join(map(str, eco[name]))}")
    problems += [f"{name} is new" for name in sorted(eco) if name not in base]
    if problems:
        return fail(f"{arguments.level}: " + "; ".join(problems))

    print(f"PASS {CHECK}: {arguments.level}: {len(base)} macros keep master, status, origin and orientation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
