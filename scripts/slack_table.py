# ----------------------------------------------------------------------------
# slack_table.py
# Reader of the endpoint hold slack tables
# ----------------------------------------------------------------------------

import re
import sys

CLASSED = re.compile(r"endpoint (\S+) class \{([^}]*)\} slack (-?[0-9.]+)$")
FLAT = re.compile(r"endpoint (\S+)() slack (-?[0-9.]+)$")
CLOSING = re.compile(r"done (\d+) endpoints$")


def fail(check, message):
    print(f"FAIL {check}: {message}")
    sys.exit(1)


def read(path, check, classes=True):
    """Rows (pin, class, slack in ps) of one table, in the table's order.

    classes: the table of hold_diagnosis.tcl, with a class on each row.
    Without it, the flat table of decoder_allowance.tcl, class empty.
    """
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(check, f"no slack table {path}")
    pattern = CLASSED if classes else FLAT
    rows = []
    count = None
    for line in lines:
        if line.startswith("#"):
            continue
        closing = CLOSING.match(line)
        if closing:
            count = int(closing.group(1))
            continue
        match = pattern.match(line)
        if not match:
            fail(check, f"{path}: cannot read '{line}'")
        rows.append((match.group(1), match.group(2), float(match.group(3))))

    # The closing line counts the rows, so a table cut short never passes
    if count is None:
        fail(check, f"{path}: no closing line, the session may have stopped")
    if count != len(rows):
        fail(check, f"{path}: {len(rows)} endpoints, the closing line counts {count}")
    return rows
