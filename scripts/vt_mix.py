#!/usr/bin/env python3
import re
import sys
from collections import Counter

SLVT_MAX_PCT = 28.0
RVT_MIN_PCT = 30.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
ASIDE = re.compile(r"(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\w+_ASAP7_75t_(\w+)$")


def masters_from_def(lines):
    declared = None
    masters = []
    inside = False
    for line in lines:
        fields = line.split()
        if fields[:1] == ["COMPONENTS"]:
            declared = int(fields[1])
            inside = True
        elif fields[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside and fields[:1] == ["-"]:
            masters.append(fields[2])
    if declared is None or declared != len(masters):
        sys.exit(f"vt mix: read {len(masters)} components, the DEF declares {declared}")
    return masters


def masters_from_verilog(lines):
    masters = []
    for line in lines:
        match = re.match(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            masters.append(match.group(1))
    return masters


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: vt_mix.py DESIGN.def|NETLIST.v")
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.read().splitlines()
    masters = masters_from_def(lines) if path.endswith(".def") else masters_from_verilog(lines)

    counts = Counter()
    unknown = Counter()
    for master in masters:
        match = CELL.match(master)
        if not match:
            # macros are no standard cells
            continue
        if ASIDE.match(master):
            continue
        flavour = FLAVOURS.get(match.group(1))
        if flavour is None:
            unknown[master] += 1
        else:
            counts[flavour] += 1
    total = sum(counts.values())

    misses = 0
    if unknown or total == 0:
        print(f"cells of no known threshold: {sum(unknown.values())} ({', '.join(sorted(unknown)[:5])}), "
              f"{total} standard cells: miss")
        misses += 1
    total = max(total, 1)
    shares = {flavour: 100.0 * counts[flavour] / total for flavour in FLAVOURS.values()}
    for flavour, limit, met in (("SLVT", f"at most {SLVT_MAX_PCT:.0f}%", shares["SLVT"] <= SLVT_MAX_PCT),
                                ("LVT", "no target", True),
                                ("RVT", f"at least {RVT_MIN_PCT:.0f}%", shares["RVT"] >= RVT_MIN_PCT)):
        misses += not met
        verdict = "" if flavour == "LVT" else ": pass" if met else ": miss"
        print(f"{flavour} {counts[flavour]} of {sum(counts.values())} standard cells, {shares[flavour]:.2f}% "
              f"({limit}){verdict}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
