#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# allowance_compare.py
# Flat against own hold slack at the crossbar's decoder inputs
# ----------------------------------------------------------------------------

import re
import sys

FLAT = re.compile(r"endpoint (\S+) slack (-?[0-9.]+)$")
OWN = re.compile(r"endpoint (\S+) class \{(input dec_[^}]*)\} slack (-?[0-9.]+)$")


def fail(message):
    print(f"FAIL allowance compare: {message}")
    sys.exit(1)


def read(path, pattern, groups):
    found = {}
    done = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("done "):
                done = True
                continue
            match = pattern.match(line)
            if match:
                found[match.group(1)] = float(match.group(groups))
    if not done:
        fail(f"{path}: no closing line, the run may have stopped")
    if not found:
        fail(f"{path}: no decoder-input endpoint")
    return found


def main():
    if len(sys.argv) != 4:
        fail("usage: allowance_compare.py LABEL FLAT_ENDPOINTS OWN_SLACKS")
    label, flat_path, own_path = sys.argv[1:]
    flat = read(flat_path, FLAT, 2)
    own = read(own_path, OWN, 3)
    pairs = sorted((flat[pin] - own[pin], pin, flat[pin], own[pin]) for pin in own if pin in flat)
    if not pairs:
        fail("no endpoint in both runs")
    values = [pair[0] for pair in pairs]
    print(f"{label}: {len(pairs)} decoder-input endpoints under 60 ps in the crossbar's own timing")
    print(f"{label}: flat minus own hold slack: least {values[0]:.1f} ps ({pairs[0][1]}), "
          f"5% {values[len(values) // 20]:.1f} ps, median {values[len(values) // 2]:.1f} ps")
    print(f"{label}: least flat slack {min(flat.values()):.1f} ps over {len(flat)} endpoints, "
          f"least own slack {min(own.values()):.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
