#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_check.py
# Hand-off views of every revision and level
# ----------------------------------------------------------------------------

import argparse
import glob
import gzip
import hashlib
import os
import re
import subprocess
import sys

CHECK = "views"

CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# The SDC runs in a bare Tcl interpreter, in which every command but the
# clock and the source of the helper does nothing
SDC_READER = r"""
rename source read_file
proc source {path} { lappend ::sourced $path }
proc unknown {args} { return "" }
proc create_clock {args} {
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  set period [lindex $args [expr {[lsearch $args -period] + 1}]]
  puts "clock $name $period"
}
set ::sourced {}
read_file [lindex $argv 0]
puts "sourced $::sourced"
"""


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def nominal_conditions(text):
    found = {}
    for key in ("nom_process", "nom_voltage", "nom_temperature"):
        match = re.search(rf"\b{key}\s*:\s*([-0-9.]+)", text)
        found[key] = float(match.group(1)) if match else None
    return found


def clock_to_output(text, clock):
    """Mean cell_rise of the slowest rising-edge arc of each output pin,
    and that arc's entry at the least slew and load."""
    arcs = {}
    for pin_match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*output;', text):
        name = pin_match.group(1)
        end = text.find('\n    pin(', pin_match.end())
        body = text[pin_match.end():end if end > 0 else len(text)]
        for group in body.split("timing()")[1:]:
            if f'related_pin : "{clock}"' not in group or "timing_type : rising_edge" not in group:
                continue
            table = re.search(r"cell_rise\([^)]*\)\s*\{\s*values\((.*?)\);", group, re.S)
            if not table:
                continue
            values = [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", table.group(1))]
            mean = sum(values) / len(values)
            if name not in arcs or mean > arcs[name][0]:
                arcs[name] = (mean, values[0])
    return arcs


def read_sdc(path):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SDC_READER, capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(result.stderr.strip().splitlines()[-1] if result.stderr.strip() else "tclsh failed")
    clocks = {}
    sourced = []
    for line in result.stdout.splitlines():
        words = line.split()
        if words and words[0] == "clock":
            clocks[words[1]] = float(words[2])
        elif words and words[0] == "sourced":
            sourced = words[1:]
    return clocks, sourced


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views that make views writes")
    parser.add_argument("--views", required=True, help="folder with one folder a revision")
    parser.add_argument("--levels", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--kit-libs", required=True, help="the kit's Liberty folder")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period", action="append", required=True, metavar="REVISION=NS")
    arguments = parser.parse_args()

    levels = arguments.levels.split()
    corners = arguments.corners.split()
    periods = dict(item.split("=", 1) for item in arguments.period)
    problems = []

    # Nominal conditions of the kit at each corner
    kit = {}
    for corner in corners:
        found = sorted(glob.glob(os.path.join(arguments.kit_libs, f"asap7sc7p5t_SEQ_RVT_{CORNER_TAGS[corner]}_nldm_*.lib*")))
        if not found:
            print(f"FAIL {CHECK}: no {CORNER_TAGS[corner]} library in {arguments.kit_libs}")
            return 1
        with open_text(found[0]) as handle:
            kit[corner] = nominal_conditions(handle.read(20000))

    manifest = []
    for revision, period_ns in periods.items():
        for level in levels:
            folder = os.path.join(arguments.views, revision, level)
            names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.func.sdc", f"{level}.shift.sdc"]
            names += [f"{level}_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
            label = f"{revision} {level}"

            missing = [name for name in names
                       if not os.path.isfile(os.path.join(folder, name)) or os.path.getsize(os.path.join(folder, name)) == 0]
            if missing:
                problems.append(f"{label}: missing or empty: {', '.join(missing)}")
                continue
            total = 0
            sums = {}
            for name in names:
                path = os.path.join(folder, name)
                size = os.path.getsize(path)
                total += size
                sums[name] = digest(path)
                manifest.append(f"{revision}\t{level}\t{name}\t{size}\t{sums[name]}")
            print(f"{label}: {len(names)} files, {total / 1e6:.1f} MB")

            # Abstract, netlist and layout name the level
            with open(os.path.join(folder, f"{level}.lef")) as handle:
                if not re.search(rf"^MACRO {level}\s*$", handle.read(), re.M):
                    problems.append(f"{label}: the LEF has no MACRO {level}")
            with open(os.path.join(folder, f"{level}.v")) as handle:
                if not re.search(rf"^module {level}\b", handle.read(), re.M):
                    problems.append(f"{label}: the netlist has no module {level}")
            with open(os.path.join(folder, f"{level}.gds"), "rb") as handle:
                if handle.read(4) != b"\x00\x06\x00\x02":
                    problems.append(f"{label}: the GDS does not open with a HEADER record")

            # Liberty of each corner: the kit's conditions, and clock to
            # output slower at the slow corner than at the fast one
            arcs = {}
            for corner in corners:
                with open(os.path.join(folder, f"{level}_{corner}.lib")) as handle:
                    text = handle.read()
                if not re.search(rf'^library \({level}_{corner}\)', text, re.M):
                    problems.append(f"{label}: {level}_{corner}.lib is not library {level}_{corner}")
                conditions = nominal_conditions(text)
                if conditions != kit[corner]:
                    problems.append(f"{label}: {corner} Liberty at {conditions}, the kit's {CORNER_TAGS[corner]} at {kit[corner]}")
                arcs[corner] = clock_to_output(text, arguments.clock)
                if not arcs[corner]:
                    problems.append(f"{label}: {corner} Liberty has no clock-to-output arc of {arguments.clock}")
            if all(arcs.get(corner) for corner in corners):
                pins = sorted(set.intersection(*(set(arcs[corner]) for corner in corners)))
                first = corners[0]
                last = corners[-1]
                reversed_pins = [pin for pin in pins if not arcs[first][pin][0] > arcs[last][pin][0]]
                ordered = sum(1 for pin in pins
                              if all(arcs[a][pin][0] > arcs[b][pin][0] for a, b in zip(corners, corners[1:])))
                for corner in corners:
                    print(f"  {corner:<8} {level}_{corner}.lib  {kit[corner]['nom_voltage']:.2f} V  "
                          f"{kit[corner]['nom_temperature']:.0f} C")
                example = pins[0]
                print(f"  clock to output, {len(pins)} pins: {first} above {last} at {len(pins) - len(reversed_pins)}, "
                      f"{' > '.join(corners)} at {ordered}; {example} at least load "
                      + ", ".join(f"{arcs[corner][example][1]:.1f}" for corner in corners) + " ps")
                if reversed_pins:
                    problems.append(f"{label}: clock to output no slower at {first} than at {last} at "
                                    f"{len(reversed_pins)} pins, such as {reversed_pins[0]}")

            # Parasitics: one extraction for every corner
            spefs = [f"{level}_{corner}.spef" for corner in corners]
            with open(os.path.join(folder, spefs[0])) as handle:
                header = handle.read(2000)
            if f'*DESIGN "{level}"' not in header:
                problems.append(f"{label}: {spefs[0]} is not of {level}")
            if len({sums[name] for name in spefs}) == 1:
                print(f"  SPEF     {', '.join(corners)} are the same extraction (sha256 {sums[spefs[0]][:12]})")
            else:
                print("  SPEF     the corners hold different extractions")

            # Constraints: the revision's period, and no project file
            # sourced by a relative path
            for mode in ("func", "shift"):
                try:
                    clocks, sourced = read_sdc(os.path.join(folder, f"{level}.{mode}.sdc"))
                except ValueError as error:
                    problems.append(f"{label}: {level}.{mode}.sdc: {error}")
                    continue
                relative = [path for path in sourced if not os.path.isabs(path)]
                if relative:
                    problems.append(f"{label}: {level}.{mode}.sdc sources {', '.join(relative)} by a relative path")
                print(f"  SDC {mode:<5} " + ", ".join(f"{name} {period:.2f} ps" for name, period in clocks.items())
                      + f"; sources {', '.join(sourced) or 'nothing'}")
                if mode == "func" and abs(clocks.get(arguments.clock, -1.0) - 1000 * float(period_ns)) > 0.005:
                    problems.append(f"{label}: {level}.func.sdc has {arguments.clock} at {clocks.get(arguments.clock)} ps, "
                                    f"the {revision} revision {1000 * float(period_ns):.2f} ps")

    with open(os.path.join(arguments.views, "manifest.tsv"), "w") as handle:
        handle.write("revision\tlevel\tfile\tbytes\tsha256\n")
        handle.write("\n".join(manifest) + "\n")

    count = len(periods) * len(levels)
    if problems:
        for problem in problems:
            print(f"FAIL {CHECK}: {problem}")
        return 1
    print(f"PASS {CHECK}: {count} sets of views, {len(manifest)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
