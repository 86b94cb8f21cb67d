import argparse
import multiprocessing
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="layers whose shapes differ between two GDS files of one design")
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--names", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp"))
args = parser.parse_args()

# layer names from the kit's layer properties
names = {}
text = open(args.names).read()
for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<@]*)@", text):
    layer, datatype = (int(value) for value in source.split("/"))
    names[(layer, datatype)] = " ".join(name.split()[3:])


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def layer_shapes(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), set()
    region = db.Region(top.begin_shapes_rec(index))
    texts = set()
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            point = iterator.trans() * shape.text.trans.disp
            texts.add((shape.text_string, point.x, point.y))
        iterator.next()
    return region, texts


layouts = {}


def open_both(before_path, after_path):
    layouts["before"] = read(before_path)
    layouts["after"] = read(after_path)


def compare(key):
    region_before, texts_before = layer_shapes(*layouts["before"], key)
    region_after, texts_after = layer_shapes(*layouts["after"], key)
    area = (region_before ^ region_after).area() * layouts["before"][0].dbu ** 2
    return key, region_before.count(), region_after.count(), area, len(texts_before ^ texts_after)


open_both(args.before, args.after)
before, after = layouts["before"][0], layouts["after"][0]
if before.dbu != after.dbu:
    sys.exit("the two files differ in database unit")
keys = set()
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

# one layer a task, four at a time
with multiprocessing.Pool(4, open_both, (args.before, args.after)) as pool:
    results = pool.map(compare, sorted(keys), chunksize=1)

# A layer whose merged shapes are the same keeps its mask, even where the router added shapes inside old ones.
print(f"{'layer':>8}  {'name':<18} {'before':>9} {'after':>9} {'xor_um2':>10} {'texts':>6}  mask")
changed = []
inside = []
for key, count_before, count_after, area, text_changes in sorted(results):
    name = names.get(key, f"{key[0]}/{key[1]}")
    if area > 0 or text_changes > 0:
        verdict = "changed"
        changed.append(name)
    elif count_before != count_after:
        verdict = "same (shapes inside old ones)"
        inside.append(name)
    else:
        verdict = "same"
    print(f"{key[0]:>4}/{key[1]:<3}  {names.get(key, '?'):<18} {count_before:>9} {count_after:>9} {area:>10.4f} "
          f"{text_changes:>6}  {verdict}")
print("changed masks: " + (", ".join(changed) if changed else "none"))
print("same masks with added shapes: " + (", ".join(inside) if inside else "none"))
