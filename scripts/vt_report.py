#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SLVT_MAX_PCT = 28.0
RVT_MIN_PCT = 30.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"^\w+_ASAP7_75t_(\w+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SHARED = "(several units)"
PORTS_ONLY = "(ports only)"


def read_lefs(paths):
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and fields[0] == "SIZE":
                    sizes[macro] = float(fields[1]) * float(fields[3])
                elif macro and fields[0] == "PIN":
                    pin = fields[1]
                elif macro and pin and fields[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].add(pin)
                elif fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == macro:
                        macro = None
    return sizes, outputs


def read_def(path):
    masters = {}
    nets = []
    section = None
    declared = {}
    statement = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("COMPONENTS", "NETS") and len(fields) == 3:
                section = fields[0]
                declared[section] = int(fields[1])
                continue
            if fields[0] == "END" and len(fields) > 1 and fields[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and fields[0] == "-":
                masters[fields[1]] = fields[2]
            elif section == "NETS":
                if fields[0] == "-":
                    statement = line
                elif statement is not None:
                    statement += line
                if statement is not None and (" + " in statement or statement.rstrip().endswith(";")):
                    head = statement.split(" + ")[0].split(";")[0]
                    nets.append(CONNECTION.findall(head))
                    statement = None
    if declared.get("COMPONENTS") != len(masters) or declared.get("NETS") != len(nets):
        sys.exit(f"vt report: read {len(masters)} components and {len(nets)} nets, the DEF declares "
                 f"{declared.get('COMPONENTS')} and {declared.get('NETS')}")
    return masters, nets


def unit_of(name):
    name = name.replace("\\", "")
    if name.startswith("u_"):
        return name.split(".")[0]
    return None


def attribute(masters, nets, outputs):
    """Unit of every instance: its name's prefix, or else the units that its outputs reach first."""
    named = {name: unit_of(name) for name in masters}
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for connections in nets:
        sources = [inst for inst, pin in connections
                   if inst != "PIN" and pin in outputs.get(masters.get(inst), ())]
        sinks = [inst for inst, pin in connections if inst not in sources]
        for source in sources:
            loads[source].extend(sinks)
        for sink in sinks:
            drivers[sink].extend(sources)

    def reach(start, edges):
        found = set()
        seen = {start}
        frontier = [start]
        while frontier:
            following = []
            for inst in frontier:
                for other in edges.get(inst, ()):
                    if other == "PIN" or other in seen:
                        continue
                    seen.add(other)
                    if named.get(other):
                        found.add(named[other])
                    else:
                        following.append(other)
            frontier = following
        return found

    units = {}
    for name in masters:
        if named[name]:
            units[name] = named[name]
            continue
        found = reach(name, loads) or reach(name, drivers)
        units[name] = found.pop() if len(found) == 1 else SHARED if found else PORTS_ONLY
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    sizes, outputs = read_lefs(arguments.lef)
    masters, nets = read_def(arguments.def_file)

    cells = {}
    unknown = set()
    for name, master in masters.items():
        match = CELL.match(master)
        if not match or PHYSICAL.match(master):
            continue
        flavour = FLAVOURS.get(match.group(1))
        if flavour is None or master not in sizes:
            unknown.add(master)
            continue
        cells[name] = (flavour, sizes[master])
    if unknown or not cells:
        sys.exit(f"vt report: {len(cells)} standard cells, and cells of no known threshold or size: "
                 f"{' '.join(sorted(unknown)[:5])}")

    units = attribute(masters, nets, outputs)
    guessed = sum(1 for name in cells if not unit_of(name))
    table = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    for name, (flavour, area) in cells.items():
        for row in ("tbf", units[name]):
            table[row][flavour][0] += 1
            table[row][flavour][1] += area

    def line(row, figures):
        count = sum(figures[flavour][0] for flavour in FLAVOURS.values())
        area = sum(figures[flavour][1] for flavour in FLAVOURS.values())
        parts = [f"{row:<22}{count:>7}{area:>11.1f}"]
        for flavour in FLAVOURS.values():
            parts.append(f"{figures[flavour][0]:>8}{100.0 * figures[flavour][0] / count:>7.2f}%"
                         f"{100.0 * figures[flavour][1] / area:>7.2f}%")
        return "".join(parts)

    header = f"{'unit':<22}{'cells':>7}{'area um2':>11}" + "".join(
        f"{flavour:>8}{'% cells':>8}{'% area':>8}" for flavour in FLAVOURS.values())
    print(f"Vt mix of {arguments.def_file}, standard cells without taps, fill and decap")
    print()
    print(header)
    print(line("tbf", table["tbf"]))
    rest = sorted(row for row in table if row not in ("tbf", SHARED, PORTS_ONLY))
    for row in rest + [SHARED, PORTS_ONLY]:
        if row in table:
            print(line(row, table[row]))
    print()
    print(f"Cells named after their unit keep it. The other {guessed} cells (from synthesis, repair, hold and clock "
          f"tree) are counted under the unit whose cells their outputs reach first, or whose cells drive them, "
          f"and under {SHARED} where those are several.")
    print()

    total = sum(table["tbf"][flavour][0] for flavour in FLAVOURS.values())
    slvt = 100.0 * table["tbf"]["SLVT"][0] / total
    rvt = 100.0 * table["tbf"]["RVT"][0] / total
    slvt_met = slvt <= SLVT_MAX_PCT
    rvt_met = rvt >= RVT_MIN_PCT
    print(f"tbf SLVT {slvt:.2f}% of cells, at most {SLVT_MAX_PCT:.0f}%: {'pass' if slvt_met else 'miss'}")
    print(f"tbf RVT {rvt:.2f}% of cells, at least {RVT_MIN_PCT:.0f}%: {'pass' if rvt_met else 'miss'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
