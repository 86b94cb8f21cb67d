#!/usr/bin/env python3
import argparse
import os
import re
import sys

TOLERANCE_PCT = 1.0
SETTING = re.compile(r"^set (target_utilization|keepout_width_share|keepout_height_share|keepout_size) (.+)$", re.M)
ASIDE = re.compile(r"(FILLER|DECAP)")
TAP = re.compile(r"TAPCELL")
SOURCED = re.compile(r"^source \[file join \[file dirname \[info script\]\] ([\w.]+)\]$")


# A release's settings may start from another release's file, which they source from their own folder.
def read_setting_lines(path, settings):
    with open(path) as handle:
        for line in handle:
            sourced = SOURCED.match(line)
            if sourced:
                read_setting_lines(os.path.join(os.path.dirname(path), sourced.group(1)), settings)
                continue
            for name, value in SETTING.findall(line):
                settings[name] = value.strip()


def read_settings(paths):
    settings = {}
    for path in paths:
        read_setting_lines(path, settings)
    missing = [name for name in ("target_utilization", "keepout_size") if name not in settings]
    if missing:
        sys.exit(f"utilization: {', '.join(missing)} not set in {' '.join(paths)}")
    target = 100 * float(settings["target_utilization"])
    size = settings["keepout_size"].strip("{}").split()
    if size:
        if len(size) != 2:
            sys.exit(f"utilization: keep-out size {settings['keepout_size']} is not a width and a height")
        return target, (float(size[0]), float(size[1])), None
    # the frozen outline's keep-out, a quarter of the width by a third of the height
    shares = {}
    for name in ("keepout_width_share", "keepout_height_share"):
        match = re.fullmatch(r"\[expr \{1\.0 / (\d+)\}\]|([0-9.]+)", settings.get(name, ""))
        if not match:
            sys.exit(f"utilization: {name} not read from {' '.join(paths)}")
        shares[name] = 1 / int(match.group(1)) if match.group(1) else float(match.group(2))
    return target, None, (shares["keepout_width_share"], shares["keepout_height_share"])


def read_lefs(paths):
    sizes = {}
    blocks = set()
    sites = {}
    for path in paths:
        name = None
        kind = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    name, kind = fields[1], "macro"
                elif fields[:1] == ["SITE"] and len(fields) == 2:
                    name, kind = fields[1], "site"
                elif fields[:1] == ["CLASS"] and kind == "macro" and fields[1] == "BLOCK":
                    blocks.add(name)
                elif fields[:1] == ["SIZE"] and name:
                    size = (float(fields[1]), float(fields[3]))
                    (sites if kind == "site" else sizes)[name] = size
                elif fields[:1] == ["END"] and len(fields) == 2 and fields[1] == name:
                    name = None
    return sizes, blocks, sites


def read_def(path):
    units = None
    rows = []
    masters = []
    declared = None
    inside = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            elif fields[:1] == ["ROW"]:
                rows.append((fields[2], int(fields[3]), int(fields[4]), int(fields[7]), int(fields[9]),
                             int(fields[11]), int(fields[12])))
            elif fields[:1] == ["COMPONENTS"]:
                declared = int(fields[1])
                inside = True
            elif fields[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and fields[:1] == ["-"]:
                masters.append(fields[2])
    if units is None or not rows or declared != len(masters):
        sys.exit(f"utilization: {path}: units {units}, {len(rows)} rows, {len(masters)} of {declared} components")
    return units, rows, masters


def figures(path, sizes, blocks, sites, keepout_size, keepout_shares):
    units, rows, masters = read_def(path)

    # the core is the bounding box of the rows, which the keep-out only notches
    x1 = y1 = float("inf")
    x2 = y2 = float("-inf")
    for site, x, y, across, up, step_x, step_y in rows:
        width, height = sites[site]
        x1 = min(x1, x / units)
        y1 = min(y1, y / units)
        x2 = max(x2, x / units + (across - 1) * step_x / units + width)
        y2 = max(y2, y / units + (up - 1) * step_y / units + height)
    core = (x2 - x1) * (y2 - y1)
    if keepout_size:
        keepout = keepout_size[0] * keepout_size[1]
    else:
        keepout = keepout_shares[0] * (x2 - x1) * keepout_shares[1] * (y2 - y1)

    cells = taps = macros = 0.0
    missing = sorted({master for master in masters if master not in sizes})
    if missing:
        sys.exit(f"utilization: {path}: no LEF size for {', '.join(missing[:5])}")
    for master in masters:
        area = sizes[master][0] * sizes[master][1]
        if master in blocks:
            macros += area
        elif TAP.match(master):
            taps += area
        elif not ASIDE.match(master):
            cells += area
    specified = 100 * (cells + macros) / (core - keepout)
    signoff = 100 * (cells + taps + macros) / core
    return core, keepout, cells, macros, taps, specified, signoff


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the scan netlist before placement")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings, later files over earlier ones")
    arguments = parser.parse_args()
    target, keepout_size, keepout_shares = read_settings(arguments.settings)
    sizes, blocks, sites = read_lefs(arguments.lef)

    misses = 0
    for stage, path in (("floorplan", arguments.floorplan), ("placed", arguments.placed)):
        core, keepout, cells, macros, taps, specified, signoff = figures(path, sizes, blocks, sites, keepout_size,
                                                                         keepout_shares)
        if stage == "floorplan":
            met = abs(specified - target) <= TOLERANCE_PCT
            misses += not met
            verdict = f"(target {target:.0f}% within {TOLERANCE_PCT:.0f} point): {'pass' if met else 'miss'}"
        else:
            verdict = "(no target)"
        print(f"utilization {stage} {specified:.2f}% of the core less the keep-out, {signoff:.2f}% over the whole "
              f"core with taps: cells {cells:.1f} um2, macros {macros:.1f} um2, taps {taps:.1f} um2, "
              f"core {core:.1f} um2, keep-out {keepout:.1f} um2 {verdict}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
