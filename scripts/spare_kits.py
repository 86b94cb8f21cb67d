#!/usr/bin/env python3
import argparse
import math
import re
import sys

# add_spare_kit in flow/settings.tcl names the kit's tie cell apart from its gates, and takes every cell from the
# R library
TIE = ("TIELOx1", "tielo")
LIBRARY = "_ASAP7_75t_R"
COLUMNS = 3
SHOWN = 20
SETTING = re.compile(r"^\s*set\s+(spare_kit|spare_prefix|spare_kits)\s+(\{[^}]*\}|\S+)", re.MULTILINE)
ROW_NAME = re.compile(r"^ROW_(\d+)_\d+$")
PLACE = re.compile(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for name, value in SETTING.findall(handle.read()):
                settings[name] = value.strip("{}").split()
    missing = [name for name in ("spare_kit", "spare_prefix", "spare_kits") if name not in settings]
    if missing:
        raise SystemExit(f"spare kits: {', '.join(missing)} not set in {' '.join(paths)}")
    kinds = [TIE] + [(kind, kind.lower()) for kind in settings["spare_kit"]]
    return kinds, settings["spare_prefix"][0], int(settings["spare_kits"][0])


def read_def(path, prefix):
    units = None
    rows = {}
    cells = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(fields[3])
                elif fields[0] == "ROW" and ROW_NAME.match(fields[1]):
                    rows[int(fields[4])] = int(ROW_NAME.match(fields[1]).group(1))
                elif fields[0] == "COMPONENTS":
                    section = "COMPONENTS"
                continue
            if fields[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            statement = ""
            if len(parts) > 2 and parts[1].startswith(prefix):
                place = PLACE.search(" ".join(parts))
                cells[parts[1]] = (parts[2], (int(place.group(2)), int(place.group(3))) if place else None)
    if units is None or section is None:
        raise SystemExit(f"spare kits: {path} has no units or no components")
    return units, rows, cells


def collect_kits(kinds, prefix, count, units, rows, cells):
    if not cells:
        return [], [f"no cell named {prefix}* in the layout"]
    faults = []
    kits = []
    expected = set()
    for index in range(count):
        origins = []
        for kind, part in kinds:
            name = f"{prefix}{part}_{index:02d}"
            expected.add(name)
            if name not in cells:
                faults.append(f"kit {index:02d}: {name} missing")
                continue
            master, origin = cells[name]
            if master != kind + LIBRARY:
                faults.append(f"kit {index:02d}: {name} is {master}, not {kind}{LIBRARY}")
            if origin is None:
                faults.append(f"kit {index:02d}: {name} not placed")
            elif origin[1] not in rows:
                faults.append(f"kit {index:02d}: {name} at y {origin[1] / units:.3f} um, on no row")
            else:
                origins.append(origin)
        if len(origins) == len(kinds):
            x = min(origin[0] for origin in origins) / units
            y = min(origin[1] for origin in origins) / units
            kit_rows = sorted({rows[origin[1]] for origin in origins})
            kits.append((index, x, y, kit_rows))
    for name in sorted(set(cells) - expected):
        faults.append(f"{name} ({cells[name][0]}) belongs to no kit of the settings")
    return kits, faults


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="RST table of the spare kits' places in a final DEF")
    parser.add_argument("def_file")
    parser.add_argument("settings", nargs="+", help="flow settings, later files over earlier ones")
    args = parser.parse_args()

    kinds, prefix, count = read_settings(args.settings)
    if count == 0:
        raise SystemExit(f"spare kits: the settings place no kits ({' '.join(args.settings)})")
    units, rows, cells = read_def(args.def_file, prefix)
    kits, faults = collect_kits(kinds, prefix, count, units, rows, cells)
    if faults:
        for fault in faults[:SHOWN]:
            print(f"spare kits: {fault}", file=sys.stderr)
        plural = "" if len(faults) == 1 else "s"
        print(f"spare kits: FAIL, {len(faults)} fault{plural} in {args.def_file} against {count} kits", file=sys.stderr)
        return 1

    lines = [f".. Generated by scripts/spare_kits.py from {args.def_file} (make spare-kits). Do not edit.", ""]
    lines += table(["Cell", "Instance in kit NN"],
                   [[f"``{kind}{LIBRARY}``", f"``{prefix}{part}_NN``"] for kind, part in kinds])
    lines.append("")

    entries = []
    for index, x, y, kit_rows in kits:
        span = str(kit_rows[0]) if len(kit_rows) == 1 else f"{kit_rows[0]} to {kit_rows[-1]}"
        entries.append([f"{index:02d}", f"{x:.3f}", f"{y:.3f}", span])
    height = math.ceil(len(entries) / COLUMNS)
    header = ["Kit", "x, um", "y, um", "Rows"] * COLUMNS
    body = []
    for line in range(height):
        row = []
        for column in range(COLUMNS):
            position = column * height + line
            row += entries[position] if position < len(entries) else [""] * 4
        body.append(row)
    lines += table(header, body)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
