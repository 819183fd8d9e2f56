#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_reference.py
# Layout against sign-off: port reference and port slack
# ----------------------------------------------------------------------------

import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import signoff_timing  # noqa: E402


def fail(message):
    print(f"FAIL port reference: {message}")
    sys.exit(1)


def read_layout(path):
    references = {}
    slacks = {}
    done = False
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(f"no layout table {path}")
    for line in lines:
        fields = line.split()
        if fields[:1] == ["reference"] and len(fields) == 8:
            references[fields[1]] = (fields[3], float(fields[4]), fields[6], float(fields[7]))
        elif fields[:1] == ["port"] and len(fields) == 4:
            slacks[(fields[1], fields[2])] = float(fields[3])
        elif line == "done":
            done = True
        else:
            fail(f"{path}: cannot read '{line}'")
    if not done:
        fail(f"{path}: no closing line, the session may have stopped")
    return references, slacks


def read_signoff(path):
    table = signoff_timing.read(path, "port reference")
    references = {clock: (pin, time * 1000) for clock, (pin, time) in table.references.items()}
    slacks = {}
    for side, kind, slack_ns, end, start in table.slacks:
        if side != "max" or kind not in ("setup", "output setup"):
            continue
        slack = slack_ns * 1000
        for name in (end, start):
            if name in table.ports:
                key = (re.sub(r"\[\d+\]$", "", name), table.ports[name])
                if key not in slacks or slack < slacks[key]:
                    slacks[key] = slack
    if not references:
        fail(f"{path}: no reference row")
    return references, slacks


def main():
    if len(sys.argv) != 4:
        fail("usage: port_reference.py LEVEL LAYOUT_TABLE SIGNOFF_STA_TSV")
    level, layout_path, signoff_path = sys.argv[1:]
    layout_references, layout_slacks = read_layout(layout_path)
    signoff_references, signoff_slacks = read_signoff(signoff_path)
    for clock, (read_pin, read_time, extracted_pin, extracted_time) in sorted(layout_references.items()):
        if clock not in signoff_references:
            fail(f"{level}: sign-off has no reference of {clock}")
        pin, time = signoff_references[clock]
        print(f"{level} {clock}: sign-off {pin} at {time:.1f} ps")
        print(f"{level} {clock}: layout, read behind the tree {read_pin} at {read_time:.1f} ps ({read_time - time:+.1f})")
        print(f"{level} {clock}: layout, extracted {extracted_pin} at {extracted_time:.1f} ps ({extracted_time - time:+.1f})")
    print(f"{level}: {'port group':<22} {'dir':<6} {'layout':>8} {'sign-off':>9} {'diff':>7}")
    for key in sorted(layout_slacks):
        if key not in signoff_slacks:
            continue
        layout_slack = layout_slacks[key]
        signoff_slack = signoff_slacks[key]
        print(f"{level}: {key[0]:<22} {key[1]:<6} {layout_slack:8.1f} {signoff_slack:9.1f} {layout_slack - signoff_slack:+7.1f}")


if __name__ == "__main__":
    main()
