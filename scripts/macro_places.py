#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_places.py
# Macro places of an ECO against its base layout
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import sys

CHECK = "macro places"


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    return 1


def read_macros(path, patterns):
    """Master, status, origin and orientation of each macro component."""
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError("no COMPONENTS section")
    macros = {}
    for statement in text[start:end].split(";")[1:]:
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        name, master = tokens[1], tokens[2]
        if not any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns):
            continue
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                place = (token, tokens[index + 2], tokens[index + 3], tokens[index + 5])
        if place is None:
            raise ValueError(f"macro {name} has no place")
        macros[name] = (master, *place)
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
        except (OSError, ValueError) as error:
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
            problems.append(f"{name} was {' '.join(record)}, is {' '.join(eco[name])}")
    problems += [f"{name} is new" for name in sorted(eco) if name not in base]
    if problems:
        return fail(f"{arguments.level}: " + "; ".join(problems))

    print(f"PASS {CHECK}: {arguments.level}: {len(base)} macros keep master, status, origin and orientation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
