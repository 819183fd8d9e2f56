#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# allowance_compare.py
# Flat against own hold slack at the crossbar's decoder inputs
# ----------------------------------------------------------------------------

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import slack_table  # noqa: E402

CHECK = "allowance compare"


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: allowance_compare.py LABEL FLAT_ENDPOINTS OWN_SLACKS")
    label, flat_path, own_path = sys.argv[1:]
    flat = {pin: slack for pin, _, slack in slack_table.read(flat_path, CHECK, classes=False)}
    if not flat:
        fail(f"{flat_path}: no decoder-input endpoint")
    own = {pin: slack for pin, group, slack in slack_table.read(own_path, CHECK) if group.startswith("input dec_")}
    if not own:
        fail(f"{own_path}: no decoder-input endpoint")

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
