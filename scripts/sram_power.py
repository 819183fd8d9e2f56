#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_power.py
# SRAM power in the drop run against the floor
# ----------------------------------------------------------------------------

import argparse
import json
import sys
import tomllib

CHECK = "sram power"


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="SRAM power of a slice power run")
    parser.add_argument("--instances", required=True, help="the power run's instance table")
    parser.add_argument("--config", required=True, help="the slice's sign-off configuration")
    parser.add_argument("--floor-mw", type=float, required=True)
    parser.add_argument("--slack-mw", type=float, default=0.1,
                        help="how far power.macro_mw may exceed the largest shortfall")
    parser.add_argument("--design", required=True, help="the slice's design description, which names its SRAMs")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as handle:
            macros = json.load(handle)["macros"]
    except (OSError, ValueError, KeyError) as error:
        return fail(f"{arguments.design}: {error}")

    try:
        with open(arguments.instances) as handle:
            lines = handle.read().splitlines()
    except OSError:
        return fail(f"no power run ({arguments.instances})")
    try:
        with open(arguments.config, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        return fail(f"{arguments.config}: {error}")
    added = config.get("power", {}).get("macro_mw", {})

    # Each row holds the instance, its cell and its internal, switching,
    # leakage and total power in watts, from Liberty alone
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"] or lines[0].split("\t")[-1] != "total_w":
        return fail(f"{arguments.instances} has an unknown header")
    srams = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            return fail(f"{arguments.instances} line {number} is not six fields")
        if fields[1] in macros:
            try:
                srams[fields[0]] = (fields[1], float(fields[5]) * 1e3)
            except ValueError:
                return fail(f"{arguments.instances} line {number}: {fields[5]!r} is no power")
    if not srams:
        return fail(f"{arguments.instances} holds no instance of {', '.join(macros)}")

    print(f"{'instance':<24} {'macro':<16} {'liberty_mw':>10} {'shortfall_mw':>12} {'added_mw':>8} {'counted_mw':>10}")
    needed = {}
    for name, (macro, milliwatts) in sorted(srams.items()):
        shortfall = max(0.0, arguments.floor_mw - milliwatts)
        needed[macro] = max(needed.get(macro, 0.0), shortfall)
        extra = float(added.get(macro, 0.0))
        print(f"{name:<24} {macro:<16} {milliwatts:>10.3f} {shortfall:>12.3f} {extra:>8.3f} {milliwatts + extra:>10.3f}")

    problems = []
    for macro, shortfall in sorted(needed.items()):
        extra = float(added.get(macro, 0.0))
        if extra + 1e-9 < shortfall:
            problems.append(f"{macro} needs power.macro_mw.{macro} = {shortfall:.3f}, has {extra:.3f}")
        elif extra > shortfall + arguments.slack_mw:
            problems.append(f"{macro} counts {extra - shortfall:.3f} mW more than its shortfall of {shortfall:.3f}")

    least = min(milliwatts + float(added.get(macro, 0.0)) for macro, milliwatts in srams.values())
    figure = (f"{len(srams)} SRAMs, least counted {least:.3f} mW against {arguments.floor_mw:.1f}, "
              f"shortfall to cover " + ", ".join(f"{macro} {shortfall:.3f} mW" for macro, shortfall in sorted(needed.items())))
    if problems:
        print(f"FAIL {CHECK}: {figure}; " + "; ".join(problems))
        return 1
    print(f"PASS {CHECK}: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
