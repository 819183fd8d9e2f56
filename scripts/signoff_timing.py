# ----------------------------------------------------------------------------
# signoff_timing.py
# Reader of the sign-off timing table
# ----------------------------------------------------------------------------

import sys
from collections import namedtuple

Table = namedtuple("Table", "clocks delays ports references slacks")


def fail(check, message):
    print(f"FAIL {check}: {message}")
    sys.exit(1)


def read(path, check):
    """Rows of one sta.tsv, times in ns.

    clocks: period by clock. delays: (direction, -max value) of the input
    and output delays by port. ports: direction by port. references:
    (pin, time) by clock. slacks: (side, kind, slack, end, start) in the
    table's order.
    """
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(check, f"no timing table {path}")
    table = Table({}, {}, {}, {}, [])
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "clock":
            table.clocks[fields[1]] = float(fields[2])
        elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and "-max" in fields:
            direction = "input" if fields[1] == "set_input_delay" else "output"
            table.delays[fields[-1].removeprefix("ports:")] = (direction, float(fields[2]))
        elif fields[0] == "port":
            table.ports[fields[1]] = fields[2]
        elif fields[0] == "reference":
            table.references[fields[1]] = (fields[2], float(fields[3]))
        elif fields[0] == "slack":
            if len(fields) != 7:
                fail(check, f"unparsed slack line in {path}: {line}")
            table.slacks.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
    return table
