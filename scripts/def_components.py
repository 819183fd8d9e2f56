# ----------------------------------------------------------------------------
# def_components.py
# Reader of the COMPONENTS section of a DEF
# ----------------------------------------------------------------------------

import re
import sys
from collections import namedtuple

Component = namedtuple("Component", "master status x y orientation")
PLACE = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def fail(check, message):
    print(f"FAIL {check}: {message}")
    sys.exit(1)


def read(path, check):
    """Components of one DEF by name, in the file's order.

    status: PLACED, FIXED or COVER with the origin in database units, or
    None (and no origin) for an unplaced component.
    """
    try:
        text = open(path).read()
    except OSError:
        fail(check, f"no DEF {path}")
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail(check, f"{path}: no COMPONENTS section")
    header, *statements = text[start:end].split(";")
    components = {}
    count = 0
    for statement in statements:
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            fail(check, f"{path}: cannot read component '{' '.join(tokens)}'")
        count += 1
        place = PLACE.search(" ".join(tokens))
        if place:
            components[tokens[1]] = Component(tokens[2], place.group(1), int(place.group(2)), int(place.group(3)),
                                              place.group(4))
        elif {"PLACED", "FIXED", "COVER"} & set(tokens):
            fail(check, f"{path}: cannot read the place of {tokens[1]}")
        else:
            components[tokens[1]] = Component(tokens[2], None, None, None, None)

    # The header counts the components, so a section cut short never passes
    if header.split()[1:2] != [str(count)]:
        fail(check, f"{path}: {count} components, the header counts {' '.join(header.split()[1:])}")
    return components
