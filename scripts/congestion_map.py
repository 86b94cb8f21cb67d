import argparse
import os
import re
import struct
import sys
import zlib

import numpy as np

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
MACRO_MASTER = re.compile(r"^(fakeram|fakeregfile)")
SLOPE_MACRO = re.compile(r"^u_weight_gen\..*u_macro$")
INPUT_MACRO = re.compile(r"^u_input_buffer\..*u_macro$")
CROSSBAR_CELL = re.compile(r"^u_crossbar\.")
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "PINS", "PINPROPERTIES",
                    "SCANCHAINS", "FILLS", "STYLES"}
ORIENTATIONS = {"N", "S", "FN", "FS"}
GENERATOR = "scripts/congestion_map.py"


class InputError(Exception):
    pass


def number(text, where):
    try:
        return int(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not an integer")


def orient(rect, x, y, width, height, orientation):
    a, b, c, d = rect
    if orientation == "N":
        return (x + a, y + b, x + c, y + d)
    if orientation == "S":
        return (x + width - c, y + height - d, x + width - a, y + height - b)
    if orientation == "FN":
        return (x + width - c, y + b, x + width - a, y + d)
    return (x + a, y + height - d, x + c, y + height - b)


# technology and macro views

def read_technology(path, units):
    layers = {}
    vias = {}
    name = None
    via = None
    via_layer = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if via:
                if words[:2] == ["END", via]:
                    via = None
                elif len(words) == 3 and words[0] == "LAYER" and words[2] == ";":
                    via_layer = words[1]
                elif len(words) == 6 and words[0] == "RECT" and words[5] == ";" and via_layer:
                    rectangle = tuple(round(float(word) * units) for word in words[1:5])
                    vias[via].append((via_layer, rectangle))
                elif words and words[0] not in ("RESISTANCE", "#"):
                    raise InputError(f"{path}:{line_number}: unparsed via line '{line.strip()}'")
            elif name is None and len(words) in (2, 3) and words[0] == "VIA":
                via = words[1]
                via_layer = None
                vias[via] = []
            elif len(words) == 2 and words[0] == "LAYER" and name is None:
                name = words[1]
                layers[name] = {}
            elif name and words[:2] == ["END", name]:
                name = None
            elif name and len(words) >= 3 and words[0] == "DIRECTION" and words[2] == ";":
                layers[name]["direction"] = words[1]
            elif name and len(words) >= 3 and words[0] == "WIDTH" and words[2] == ";" and "width" not in layers[name]:
                layers[name]["width"] = float(words[1])
    for layer in SIGNAL_LAYERS:
        if layers.get(layer, {}).keys() != {"direction", "width"}:
            raise InputError(f"{path}: no direction or width for {layer}")
        if layers[layer]["direction"] not in ("HORIZONTAL", "VERTICAL"):
            raise InputError(f"{path}: {layer} direction {layers[layer]['direction']}")
    return layers, vias


def read_macro(path, master, units):
    size = None
    obstructions = []
    layer = None
    state = "outside"
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path}:{line_number}"
            if state == "outside" and words[:2] == ["MACRO", master]:
                state = "macro"
            elif state == "macro" and words[:1] == ["SIZE"]:
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise InputError(f"{where}: unparsed SIZE line")
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif state == "macro" and words == ["OBS"]:
                state = "obstruction"
            elif state == "obstruction":
                if words == ["END"]:
                    state = "macro"
                elif len(words) == 3 and words[0] == "LAYER" and words[2] == ";":
                    layer = words[1]
                elif len(words) == 6 and words[0] == "RECT" and words[5] == ";" and layer:
                    a, b, c, d = (round(float(word) * units) for word in words[1:5])
                    obstructions.append((layer, (a, b, c, d)))
                else:
                    raise InputError(f"{where}: unparsed obstruction line '{line.strip()}'")
            elif state == "macro" and words[:2] == ["END", master]:
                state = "done"
    if size is None or state != "done":
        raise InputError(f"{path}: no complete MACRO {master} with a SIZE")
    return size, obstructions


# design

def statements(lines, start, section, where):
    found = []
    text = []
    for index in range(start, len(lines)):
        words = lines[index].split()
        if words[:2] == ["END", section]:
            if text:
                raise InputError(f"{where}: {section} ends inside a statement")
            return found, index + 1
        text.extend(words)
        if words and words[-1] == ";":
            found.append((" ".join(text), index + 1))
            text = []
    raise InputError(f"{where}: {section} has no END")


def read_design(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    design = {"tracks": {}, "grid": {}, "components": [], "blockages": [], "placement_blockages": [], "wires": [],
              "vias": {}, "special_vias": [], "nets": set()}
    found = set()
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        where = f"{path}:{index + 1}"
        words = line.split()
        index += 1
        if not words or line.startswith("#"):
            continue
        keyword = words[0]
        if keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "ROW", "TECHNOLOGY") and words[-1] == ";":
            continue
        if keyword == "UNITS":
            match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if not match:
                raise InputError(f"{where}: unparsed UNITS")
            design["units"] = int(match.group(1))
        elif keyword == "DIEAREA":
            match = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if not match:
                raise InputError(f"{where}: DIEAREA is not one rectangle")
            design["die"] = tuple(int(value) for value in match.groups())
        elif keyword == "TRACKS":
            match = re.fullmatch(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER ([\w ]+) ;",
                                 line)
            if not match:
                raise InputError(f"{where}: unparsed TRACKS")
            axis, start, count, step, layers = match.groups()
            for layer in layers.split():
                coordinates = design["tracks"].setdefault((layer, axis), set())
                coordinates.update(int(start) + k * int(step) for k in range(int(count)))
        elif keyword == "GCELLGRID":
            match = re.fullmatch(r"GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+) ;", line)
            if not match:
                raise InputError(f"{where}: unparsed GCELLGRID")
            axis, start, count, step = match.groups()
            design["grid"].setdefault(axis, []).append((int(start), int(count), int(step)))
        elif keyword == "COMPONENTS":
            found.add(keyword)
            expected = number(words[1], where)
            found_statements, index = statements(lines, index, keyword, where)
            for statement, line_number in found_statements:
                match = re.fullmatch(r"- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ WEIGHT \d+)? \+ (?:PLACED|FIXED) "
                                     r"\( (-?\d+) (-?\d+) \) (\w+) ;", statement)
                if not match:
                    raise InputError(f"{path}:{line_number}: unparsed component '{statement}'")
                name, master, x, y, orientation = match.groups()
                design["components"].append((name, master, int(x), int(y), orientation))
            if len(design["components"]) != expected:
                raise InputError(f"{where}: {len(design['components'])} components, header says {expected}")
        elif keyword == "BLOCKAGES":
            found.add(keyword)
            expected = number(words[1], where)
            found_statements, index = statements(lines, index, keyword, where)
            for statement, line_number in found_statements:
                read_blockage(statement, design, f"{path}:{line_number}")
            if len(found_statements) != expected:
                raise InputError(f"{where}: {len(found_statements)} blockages, header says {expected}")
        elif keyword == "VIAS":
            found.add(keyword)
            expected = number(words[1], where)
            found_statements, index = statements(lines, index, keyword, where)
            for statement, line_number in found_statements:
                name, shapes = read_via(statement, f"{path}:{line_number}")
                design["vias"][name] = shapes
            if len(found_statements) != expected:
                raise InputError(f"{where}: {len(found_statements)} vias, header says {expected}")
        elif keyword == "NETS":
            found.add(keyword)
            expected = number(words[1], where)
            found_statements, index = statements(lines, index, keyword, where)
            for statement, line_number in found_statements:
                parts = statement.split()
                if len(parts) < 3 or parts[0] != "-":
                    raise InputError(f"{path}:{line_number}: unparsed net '{statement[:80]}'")
                pins = parts.index("+") if "+" in parts else len(parts) - 1
                if parts[2:pins].count("(") >= 2:
                    design["nets"].add(parts[1].replace("\\", ""))
            if len(found_statements) != expected:
                raise InputError(f"{where}: {len(found_statements)} nets, header says {expected}")
        elif keyword == "SPECIALNETS":
            found.add(keyword)
            index = read_special_nets(lines, index, design, path)
        elif keyword in SKIPPED_SECTIONS:
            found.add(keyword)
            while index < len(lines) and lines[index].split()[:2] != ["END", keyword]:
                index += 1
            if index == len(lines):
                raise InputError(f"{where}: {keyword} has no END")
            index += 1
        elif words == ["END", "DESIGN"]:
            found.add("END DESIGN")
            break
        else:
            raise InputError(f"{where}: unparsed line '{line}'")

    for key in ("units", "die"):
        if key not in design:
            raise InputError(f"{path}: no {key.upper()}")
    for section in ("COMPONENTS", "BLOCKAGES", "NETS", "SPECIALNETS", "END DESIGN"):
        if section not in found:
            raise InputError(f"{path}: no {section}")
    return design


def read_blockage(statement, design, where):
    words = statement.split() + [""] * 10
    if words[:2] == ["-", "LAYER"]:
        layer = words[2]
        position = 3
    elif words[:2] == ["-", "PLACEMENT"]:
        layer = None
        position = 2
    else:
        raise InputError(f"{where}: unparsed blockage '{statement}'")
    while words[position] == "+":
        option = words[position + 1]
        if option in ("PUSHDOWN", "EXCEPTPGNET", "FILLS", "SLOTS", "SOFT"):
            position += 2
        elif option in ("COMPONENT", "SPACING", "DESIGNRULEWIDTH", "PARTIAL", "MASK"):
            position += 3
        else:
            raise InputError(f"{where}: blockage option {option}")
    rectangles = []
    while words[position] == "RECT":
        match = re.fullmatch(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(words[position:position + 9]))
        if not match:
            raise InputError(f"{where}: unparsed blockage rectangle")
        x1, y1, x2, y2 = (int(value) for value in match.groups())
        rectangles.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        position += 9
    if words[position:] != [";"] + [""] * 10 or not rectangles:
        raise InputError(f"{where}: unparsed blockage '{statement}'")
    for rectangle in rectangles:
        if layer:
            design["blockages"].append((layer, rectangle))
        else:
            design["placement_blockages"].append(rectangle)


def read_via(statement, where):
    words = statement.split()
    if len(words) < 3 or words[0] != "-" or words[-1] != ";":
        raise InputError(f"{where}: unparsed via '{statement}'")
    name = words[1]
    if "VIARULE" not in words:
        shapes = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if len(shapes) != statement.count("+") or not shapes:
            raise InputError(f"{where}: unparsed via '{statement}'")
        return name, [(layer, tuple(int(value) for value in values)) for layer, *values in shapes]

    fields = {}
    for part in " ".join(words[2:-1]).split("+")[1:]:
        key, *values = part.split()
        fields[key] = values
    if not {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"} <= fields.keys() or \
            not fields.keys() <= {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"}:
        raise InputError(f"{where}: unparsed via '{statement}'")
    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
    space_x, space_y = (int(value) for value in fields["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom, _, top = fields["LAYERS"]
    return name, [(bottom, (-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)),
                  (top, (-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y))]


def read_special_nets(lines, index, design, path):
    point = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
    for index in range(index, len(lines)):
        line = lines[index].strip()
        where = f"{path}:{index + 1}"
        if line == "END SPECIALNETS":
            return index + 1
        if re.fullmatch(r"- \S+( \( \S+ \S+ \))*( \+ USE \w+)?( ;)?", line) or re.fullmatch(r"\+ USE \w+( ;)?", line):
            continue
        match = re.fullmatch(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) (\w+) (\d+)(?: \+ SHAPE \w+)?(?: \+ MASK \d+)? "
                             rf"((?:{point} ?)+)(\w+)?( ;)?", line)
        if not match:
            raise InputError(f"{where}: unparsed special wiring '{line}'")
        layer, width, points, via = match.group(1), int(match.group(2)), match.group(3), match.group(6)
        coordinates = re.findall(point, points)
        if via:
            if len(coordinates) != 1 or "*" in coordinates[0]:
                raise InputError(f"{where}: via {via} not at one point")
            design["special_vias"].append((via, int(coordinates[0][0]), int(coordinates[0][1])))
            continue
        if len(coordinates) < 2 or width == 0:
            continue
        x, y = None, None
        path_points = []
        for point_x, point_y in coordinates:
            x = int(point_x) if point_x != "*" else x
            y = int(point_y) if point_y != "*" else y
            if x is None or y is None:
                raise InputError(f"{where}: '*' without a point before it")
            path_points.append((x, y))
        for (x1, y1), (x2, y2) in zip(path_points, path_points[1:]):
            half = width // 2
            if y1 == y2:
                design["wires"].append((layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)))
            elif x1 == x2:
                design["wires"].append((layer, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))))
            else:
                raise InputError(f"{where}: diagonal special wire")
    raise InputError(f"{path}: SPECIALNETS has no END")


# guides

def read_guides(path):
    nets = []
    state = "name"
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            where = f"{path}:{line_number}"
            if state == "name":
                if not text or " " in text or text in "()":
                    raise InputError(f"{where}: expected a net name, found '{text}'")
                nets.append((text, []))
                state = "open"
            elif state == "open":
                if text != "(":
                    raise InputError(f"{where}: expected '(', found '{text}'")
                state = "guides"
            elif text == ")":
                state = "name"
            else:
                words = text.split()
                if len(words) != 5 or not all(re.fullmatch(r"-?\d+", word) for word in words[:4]):
                    raise InputError(f"{where}: unparsed guide '{text}'")
                x1, y1, x2, y2 = (int(word) for word in words[:4])
                if x2 <= x1 or y2 <= y1:
                    raise InputError(f"{where}: empty guide")
                nets[-1][1].append((x1, y1, x2, y2, words[4]))
    if state != "name":
        raise InputError(f"{path}: ends inside the guides of {nets[-1][0]}")
    if not nets:
        raise InputError(f"{path}: no guides")
    return nets


# A guide file cut off between two nets still reads cleanly, so every net of two or more pins must have guides.
def check_nets(nets, design):
    names = {name.replace("\\", "") for name, _ in nets}
    missing = design["nets"] - names
    if missing:
        raise InputError(f"{len(missing)} nets of two or more pins have no guides, {sorted(missing)[0]} first")
    unknown = names - design["nets"]
    if unknown:
        raise InputError(f"{len(unknown)} guided nets are no multi-pin net of the DEF, {sorted(unknown)[0]} first")


def gcell_pitch(nets, design):
    sizes = {}
    for _, guides in nets:
        for x1, y1, x2, y2, _ in guides:
            sizes[x2 - x1] = sizes.get(x2 - x1, 0) + 1
    pitch = max(sizes, key=sizes.get)
    x0, y0, x_end, y_end = design["die"]
    for axis, start, end in (("X", x0, x_end), ("Y", y0, y_end)):
        count = (end - start) // pitch
        for grid in design["grid"].get(axis, []):
            if grid != (start, count, pitch):
                raise InputError(f"GCELLGRID {axis} {grid} differs from the guides' grid ({start}, {count}, {pitch})")
    return pitch


# A net counts once in each gcell and layer that its wire guides cover. A guide of a single gcell carries no wire
# across a gcell edge, only a via or a pin access, so it is kept apart as access and left out of the demand.
def demand_map(nets, design, pitch, shape):
    x0, y0, x_end, y_end = design["die"]
    columns, rows = shape
    wire_keys = []
    access_keys = []
    other_layers = {}
    for name, guides in nets:
        wires = set()
        accesses = set()
        for x1, y1, x2, y2, layer in guides:
            for value, start, end in ((x1, x0, x_end), (x2, x0, x_end), (y1, y0, y_end), (y2, y0, y_end)):
                if (value - start) % pitch and value != end:
                    raise InputError(f"guide of {name} at {value} is off the {pitch} grid")
            if layer not in SIGNAL_LAYERS:
                other_layers[layer] = other_layers.get(layer, 0) + 1
                continue
            layer_index = SIGNAL_LAYERS.index(layer)
            first_column = (x1 - x0) // pitch
            last_column = min(-(-(x2 - x0) // pitch) - 1, columns - 1)
            first_row = (y1 - y0) // pitch
            last_row = min(-(-(y2 - y0) // pitch) - 1, rows - 1)
            if first_column < 0 or first_row < 0 or x2 > x_end or y2 > y_end:
                raise InputError(f"guide of {name} leaves the die")
            keys = {(layer_index * columns + column) * rows + row
                    for column in range(first_column, last_column + 1) for row in range(first_row, last_row + 1)}
            if len(keys) == 1:
                accesses |= keys
            else:
                wires |= keys
        wire_keys.extend(wires)
        access_keys.extend(accesses - wires)
    size = len(SIGNAL_LAYERS) * columns * rows
    demand = np.bincount(np.array(wire_keys, dtype=np.int64), minlength=size).reshape(len(SIGNAL_LAYERS), columns, rows)
    access = np.bincount(np.array(access_keys, dtype=np.int64), minlength=size).reshape(len(SIGNAL_LAYERS), columns, rows)
    return demand.astype(float), access, other_layers


# capacity

# A track counts in a gcell only when no blockage on its layer touches it anywhere along the gcell, because a wire
# that crosses the gcell has to pass the whole length.
def capacity_map(design, technology, obstructions, pitch, shape):
    x0, y0, x_end, y_end = design["die"]
    columns, rows = shape
    capacity = np.zeros((len(SIGNAL_LAYERS), columns, rows))
    for layer_index, layer in enumerate(SIGNAL_LAYERS):
        horizontal = technology[layer]["direction"] == "HORIZONTAL"
        axis = "Y" if horizontal else "X"
        if (layer, axis) not in design["tracks"]:
            raise InputError(f"no TRACKS {axis} for {layer}")
        low, high = (y0, y_end) if horizontal else (x0, x_end)
        tracks = np.array(sorted(t for t in design["tracks"][(layer, axis)] if low <= t <= high))
        along_start = x0 if horizontal else y0
        along_count = columns if horizontal else rows
        across_count = rows if horizontal else columns
        blocked = np.zeros((len(tracks), along_count), dtype=bool)

        half_width = technology[layer]["width"] * design["units"] / 2
        for name, (x1, y1, x2, y2) in obstructions:
            if name != layer:
                continue
            across_low, across_high, start, end = (y1, y2, x1, x2) if horizontal else (x1, x2, y1, y2)
            first_track = np.searchsorted(tracks, across_low - half_width, side="right")
            last_track = np.searchsorted(tracks, across_high + half_width, side="left")
            first = max(int((start - along_start) // pitch), 0)
            last = min(int(-(-(end - along_start) // pitch)), along_count)
            blocked[first_track:last_track, first:last] = True

        across_index = np.minimum((tracks - low) // pitch, across_count - 1)
        per_gcell = np.zeros((across_count, along_count))
        np.add.at(per_gcell, across_index, ~blocked)
        capacity[layer_index] = per_gcell.T if horizontal else per_gcell
    return capacity


def design_obstructions(design, vias, lef_directory):
    units = design["units"]
    macros = []
    obstructions = list(design["blockages"]) + list(design["wires"])
    for name, x, y in design["special_vias"]:
        shapes = design["vias"].get(name, vias.get(name))
        if not shapes:
            raise InputError(f"special via {name} is defined neither in the DEF nor in the technology LEF")
        for layer, (a, b, c, d) in shapes:
            obstructions.append((layer, (x + a, y + b, x + c, y + d)))
    views = {}
    for name, master, x, y, orientation in design["components"]:
        if not MACRO_MASTER.match(master):
            continue
        if orientation not in ORIENTATIONS:
            raise InputError(f"macro {name} in orientation {orientation}")
        if master not in views:
            views[master] = read_macro(os.path.join(lef_directory, master + ".lef"), master, units)
        (width, height), shapes = views[master]
        macros.append((name, (x, y, x + width, y + height)))
        for layer, rectangle in shapes:
            obstructions.append((layer, orient(rectangle, x, y, width, height, orientation)))
    if not macros:
        raise InputError("no fakeram or fakeregfile macros in COMPONENTS")
    return macros, obstructions


# regions

def named_macro(macros, pattern):
    found = [box for name, box in macros if pattern.match(name)]
    if len(found) != 1:
        raise InputError(f"{len(found)} macros match {pattern.pattern}")
    return found[0]


def default_regions(design, macros):
    x0, y0, _, _ = design["die"]
    slope = named_macro(macros, SLOPE_MACRO)
    buffer = named_macro(macros, INPUT_MACRO)
    regions = {"southwest": (x0, y0, slope[0], buffer[1])}
    points = np.array([(x, y) for name, _, x, y, _ in design["components"] if CROSSBAR_CELL.match(name)])
    if len(points) == 0:
        raise InputError("no u_crossbar instances")
    low = np.percentile(points, 5, axis=0)
    high = np.percentile(points, 95, axis=0)
    regions["crossbar"] = (low[0], low[1], high[0], high[1])
    return regions


def region_argument(text):
    match = re.fullmatch(r"(\w+)=(-?[\d.]+),(-?[\d.]+),(-?[\d.]+),(-?[\d.]+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=x1,y1,x2,y2")
    values = [float(value) for value in match.groups()[1:]]
    if values[2] <= values[0] or values[3] <= values[1]:
        raise argparse.ArgumentTypeError(f"'{text}' is an empty box")
    return match.group(1), values


# picture

COLOUR_STOPS = [(0.0, (20, 30, 110)), (0.4, (30, 140, 200)), (0.7, (60, 185, 80)), (0.85, (240, 215, 40)),
                (1.0, (225, 35, 30)), (1.25, (255, 120, 255))]
SCALE_TOP = 1.25
FONT = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    "%": ["101", "001", "010", "100", "101"], ">": ["100", "010", "001", "010", "100"],
}


def colours(usage):
    values = np.clip(np.nan_to_num(usage, nan=0.0), 0, SCALE_TOP)
    positions = [stop for stop, _ in COLOUR_STOPS]
    channels = [np.interp(values, positions, [colour[k] for _, colour in COLOUR_STOPS]) for k in range(3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def draw_box(image, box, colour, dashed=False):
    x1, y1, x2, y2 = box
    height, width, _ = image.shape
    x1, x2 = (int(np.clip(value, 0, width - 1)) for value in (x1, x2))
    y1, y2 = (int(np.clip(value, 0, height - 1)) for value in (y1, y2))
    for x in range(x1, x2 + 1):
        if not dashed or (x // 6) % 2 == 0:
            image[y1, x] = colour
            image[y2, x] = colour
    for y in range(min(y1, y2), max(y1, y2) + 1):
        if not dashed or (y // 6) % 2 == 0:
            image[y, x1] = colour
            image[y, x2] = colour


def draw_text(image, text, x, y, size=2):
    for character in text:
        for row, bits in enumerate(FONT[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = 0
        x += 4 * size


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Software\x00" + GENERATOR.encode()))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def picture(path, usage, blocked, design, pitch, macros, regions, worst_window):
    x0, y0, _, _ = design["die"]
    columns, rows = usage.shape
    zoom = 4
    margin = 10
    legend = 120
    map_width, map_height = columns * zoom, rows * zoom
    image = np.full((map_height + 2 * margin, map_width + 2 * margin + legend, 3), 255, dtype=np.uint8)
    cells = colours(usage)
    cells[blocked] = (150, 150, 150)
    heat = np.repeat(np.repeat(cells.transpose(1, 0, 2)[::-1], zoom, axis=0), zoom, axis=1)
    image[margin:margin + map_height, margin:margin + map_width] = heat

    def pixels(box):
        x1, y1, x2, y2 = box
        return (margin + (x1 - x0) / pitch * zoom, margin + map_height - (y1 - y0) / pitch * zoom,
                margin + (x2 - x0) / pitch * zoom - 1, margin + map_height - (y2 - y0) / pitch * zoom - 1)

    for box in design["placement_blockages"]:
        draw_box(image, pixels(box), (0, 0, 0))
    for _, box in macros:
        draw_box(image, pixels(box), (255, 255, 255))
    for box in regions.values():
        draw_box(image, pixels(box), (255, 255, 255), dashed=True)
    draw_box(image, pixels(worst_window), (0, 255, 0))
    draw_box(image, (margin - 1, margin - 1, margin + map_width, margin + map_height), (0, 0, 0))

    bar_left = margin + map_width + 20
    bar_top = margin + 10
    bar_height = map_height - 40
    levels = np.linspace(SCALE_TOP, 0, bar_height)
    image[bar_top:bar_top + bar_height, bar_left:bar_left + 24] = colours(levels)[:, None, :]
    draw_box(image, (bar_left - 1, bar_top - 1, bar_left + 24, bar_top + bar_height), (0, 0, 0))
    for percent in range(0, int(SCALE_TOP * 100) + 1, 25):
        y = bar_top + round((SCALE_TOP - percent / 100) / SCALE_TOP * (bar_height - 1))
        image[y, bar_left + 24:bar_left + 30] = 0
        label = f"{percent}%" if percent < SCALE_TOP * 100 else f">{percent}%"
        draw_text(image, label, bar_left + 33, y - 5)
    write_png(path, image)


# report

def worst_window(demand, capacity, span):
    sums = []
    for values in (demand, capacity):
        padded = np.zeros((values.shape[0] + 1, values.shape[1] + 1))
        padded[1:, 1:] = values.cumsum(axis=0).cumsum(axis=1)
        sums.append(padded[span:, span:] - padded[:-span, span:] - padded[span:, :-span] + padded[:-span, :-span])
    with np.errstate(divide="ignore", invalid="ignore"):
        usage = np.where(sums[1] > 1e-9, sums[0] / sums[1], np.nan)
    place = np.unravel_index(np.nanargmax(usage), usage.shape)
    return place, usage[place], sums[0][place], sums[1][place]


def box_text(box, units):
    x1, y1, x2, y2 = (value / units for value in box)
    return f"({x1:.2f}, {y1:.2f})-({x2:.2f}, {y2:.2f}) um"


def write_table(path, demand, capacity, access, design, pitch, arguments):
    x0, y0, x_end, y_end = design["die"]
    units = design["units"]
    _, columns, rows = demand.shape
    total_demand = demand.sum(axis=0)
    total_capacity = capacity.sum(axis=0)
    total_access = access.sum(axis=0)
    with open(path, "w") as handle:
        handle.write(f"# {GENERATOR} from {arguments.design} and {arguments.guides}\n")
        layer_columns = ",".join(f"demand_{layer},capacity_{layer}" for layer in SIGNAL_LAYERS)
        handle.write(f"column,row,x1_um,y1_um,x2_um,y2_um,{layer_columns},demand,capacity,usage_percent,access\n")
        for column in range(columns):
            x1 = x0 + column * pitch
            x2 = x_end if column == columns - 1 else x1 + pitch
            for row in range(rows):
                y1 = y0 + row * pitch
                y2 = y_end if row == rows - 1 else y1 + pitch
                cells = ",".join(f"{demand[k, column, row]:.0f},{capacity[k, column, row]:.2f}"
                                 for k in range(len(SIGNAL_LAYERS)))
                total = total_capacity[column, row]
                usage = f"{100 * total_demand[column, row] / total:.1f}" if total > 0 else ""
                handle.write(f"{column},{row},{x1 / units:.3f},{y1 / units:.3f},{x2 / units:.3f},{y2 / units:.3f},"
                             f"{cells},{total_demand[column, row]:.0f},{total:.2f},{usage},"
                             f"{total_access[column, row]}\n")


def main():
    parser = argparse.ArgumentParser(description="Global-route congestion map from the router's guides.")
    parser.add_argument("design", help="global-route DEF")
    parser.add_argument("guides", help="guide file of the same database")
    parser.add_argument("--lef-directory", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--technology", default="asap7_tech_1x_201209.lef")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--window", type=float, default=2.3, help="side of the window in um")
    parser.add_argument("--region", type=region_argument, action="append", default=[])
    arguments = parser.parse_args()

    try:
        design = read_design(arguments.design)
        technology, vias = read_technology(os.path.join(arguments.lef_directory, arguments.technology), design["units"])
        nets = read_guides(arguments.guides)
        check_nets(nets, design)
        units = design["units"]
        pitch = gcell_pitch(nets, design)
        x0, y0, x_end, y_end = design["die"]
        shape = ((x_end - x0) // pitch, (y_end - y0) // pitch)
        macros, obstructions = design_obstructions(design, vias, arguments.lef_directory)
        regions = default_regions(design, macros)
        for name, values in arguments.region:
            regions[name] = tuple(value * units for value in values)
        demand, access, other_layers = demand_map(nets, design, pitch, shape)
        capacity = capacity_map(design, technology, obstructions, pitch, shape)
    except (InputError, OSError) as error:
        print(f"congestion map: {error}", file=sys.stderr)
        return 1

    # combined usage
    total_demand = demand.sum(axis=0)
    total_capacity = capacity.sum(axis=0)
    blocked = total_capacity < 1e-9
    if np.any(total_demand[blocked] > 0):
        print(f"congestion map: {int(total_demand[blocked].sum())} guide crossings in fully blocked gcells",
              file=sys.stderr)
        return 1
    with np.errstate(divide="ignore", invalid="ignore"):
        usage = np.where(blocked, np.nan, total_demand / total_capacity)
        layer_usage = np.where(capacity > 1e-9, demand / capacity, np.nan)

    columns, rows = shape
    worst = np.unravel_index(np.nanargmax(usage), usage.shape)

    def gcell_box(column, row, span=1):
        return (x0 + column * pitch, y0 + row * pitch,
                x_end if column + span >= columns else x0 + (column + span) * pitch,
                y_end if row + span >= rows else y0 + (row + span) * pitch)

    # worst windows
    span = max(1, round(arguments.window * units / pitch))
    horizontal = [k for k, layer in enumerate(SIGNAL_LAYERS) if technology[layer]["direction"] == "HORIZONTAL"]
    vertical = [k for k in range(len(SIGNAL_LAYERS)) if k not in horizontal]
    windows = {}
    for name, group in (("", range(len(SIGNAL_LAYERS))), ("horizontal", horizontal), ("vertical", vertical)):
        windows[name] = worst_window(demand[list(group)].sum(axis=0), capacity[list(group)].sum(axis=0), span)
    window_box = gcell_box(*windows[""][0], span)

    try:
        write_table(arguments.csv, demand, capacity, access, design, pitch, arguments)
        picture(arguments.png, usage, blocked, design, pitch, macros, regions, window_box)
    except OSError as error:
        print(f"congestion map: {error}", file=sys.stderr)
        return 1

    print(f"congestion map by {GENERATOR} from {arguments.design} and {arguments.guides}")
    print(f"gcell {pitch / units:.3f} um, grid {columns} x {rows}, {len(nets)} nets, usage over "
          f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}, access-only gcells not counted as demand")
    if other_layers:
        print("guides not counted: " + ", ".join(f"{count} on {layer}" for layer, count in sorted(other_layers.items())))
    layers_text = " ".join(f"{layer} {100 * layer_usage[k][worst]:.0f}%" if not np.isnan(layer_usage[k][worst])
                           else f"{layer} blocked" for k, layer in enumerate(SIGNAL_LAYERS))
    print(f"worst gcell: {box_text(gcell_box(*worst), units)} {100 * usage[worst]:.0f}% "
          f"(demand {total_demand[worst]:.0f}, capacity {total_capacity[worst]:.1f}; {layers_text})")
    for name, (place, value, window_demand, window_capacity) in windows.items():
        group = {"": "", "horizontal": " over " + " ".join(SIGNAL_LAYERS[k] for k in horizontal),
                 "vertical": " over " + " ".join(SIGNAL_LAYERS[k] for k in vertical)}[name]
        print(f"worst {span * pitch / units:.2f} um window{group}: {box_text(gcell_box(*place, span), units)} "
              f"{100 * value:.0f}% (demand {window_demand:.0f}, capacity {window_capacity:.1f})")
    for k, layer in enumerate(SIGNAL_LAYERS):
        values = layer_usage[k]
        place = np.unravel_index(np.nanargmax(values), values.shape)
        print(f"layer {layer}: mean {100 * np.nanmean(values):.0f}%, worst {100 * values[place]:.0f}% at "
              f"{box_text(gcell_box(*place), units)}, demand {demand[k].sum():.0f}, capacity {capacity[k].sum():.0f}")

    centres_x = x0 + (np.arange(columns) + 0.5) * pitch
    centres_y = y0 + (np.arange(rows) + 0.5) * pitch
    for name, box in regions.items():
        inside = ((centres_x[:, None] >= box[0]) & (centres_x[:, None] < box[2]) &
                  (centres_y[None, :] >= box[1]) & (centres_y[None, :] < box[3]) & ~blocked)
        if not inside.any():
            print(f"congestion map: region {name} {box_text(box, units)} holds no routable gcell", file=sys.stderr)
            return 1
        values = np.where(inside, usage, np.nan)
        place = np.unravel_index(np.nanargmax(values), values.shape)
        shares = [demand[group][:, inside].sum() / capacity[group][:, inside].sum() for group in (horizontal, vertical)]
        print(f"region {name} {box_text(box, units)}: worst {100 * values[place]:.0f}% at "
              f"{box_text(gcell_box(*place), units)}, mean {100 * np.nanmean(values):.0f}%, "
              f"{int(inside.sum())} gcells, {int((values >= 0.9).sum())} at 90% or more, "
              f"horizontal {100 * shares[0]:.0f}% and vertical {100 * shares[1]:.0f}% of the region's tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
