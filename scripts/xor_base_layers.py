# XOR of every layer below Metal1 between the GDS before and after a metal-only change

import argparse
import collections
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech",
                                                     "klayout", "tech", "sg13g2.lyp"))
parser.add_argument("--top", default="sdu_chip")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=250.0)
args = parser.parse_args()

failures = []


def fail(text):
    print(f"FAIL {text}", flush=True)
    failures.append(text)


def stop(text):
    fail(text)
    print(f"xor_base_layers: FAIL ({len(failures)} failed)")
    sys.exit(1)


# Layers of the kit
# The kit's layer list gives the process stack in order, from Substrate up to Metal1 and on
# to TopMetal2, then the marker and special layers. Every datatype of a layer number listed
# ahead of Metal1 counts as below Metal1. Layers from Metal1 to TopMetal2 are the interconnect,
# which the change may alter. Every other layer in the files is compared as well, and a layer
# that the list does not hold fails, since we cannot tell where it lies.
if not os.path.isfile(args.layers):
    stop(f"layers: no layer list {args.layers}")
with open(args.layers) as layer_file:
    entries = re.findall(r"<name>([^<]*)</name>.*?<source>(\d+)/(\d+)[^<]*</source>", layer_file.read(), re.S)
names = {(int(number), int(datatype)): name for name, number, datatype in entries}
order = [name for name, _, _ in entries]
first_metal = next((index for index, name in enumerate(order) if name.startswith("Metal1.")), None)
last_top = max((index for index, name in enumerate(order) if name.startswith("TopMetal2.")), default=None)
if first_metal is None or last_top is None:
    stop(f"layers: {args.layers} lists no Metal1 or TopMetal2")
below_numbers = {int(number) for _, number, _ in entries[:first_metal]}
stack_numbers = {int(number) for _, number, _ in entries[first_metal:last_top + 1]}
known_numbers = {int(number) for _, number, _ in entries}
if below_numbers & stack_numbers:
    stop(f"layers: layer numbers {sorted(below_numbers & stack_numbers)} lie both below and above Metal1")


def layer_name(key):
    return names.get(key, f"{key[0]}/{key[1]}")


# Layers that every layout of the chip holds: the cells' devices and contacts, the pads'
# thick oxide and the front-end fill of the GDS step
required = ["Activ.drawing", "GatPoly.drawing", "Cont.drawing", "NWell.drawing", "pSD.drawing",
            "ThickGateOx.drawing", "Activ.filler", "GatPoly.filler"]
keys_by_name = {name: key for key, name in names.items()}
missing_names = [name for name in required if name not in keys_by_name]
if missing_names:
    stop(f"layers: the layer list has no {', '.join(missing_names)}")

# Both layouts, flat from their top cells
layouts = []
for path in (args.before, args.after):
    if not os.path.isfile(path):
        stop(f"read: no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"read: {path}: {error}")
    if not layout.has_cell(args.top):
        stop(f"read: {path} has no cell {args.top}")
    layouts.append(layout)
    print(f"read {path}", flush=True)
if layouts[0].dbu != layouts[1].dbu:
    stop(f"read: database units differ ({layouts[0].dbu} and {layouts[1].dbu})")
dbu = layouts[0].dbu
tops = [layout.cell(args.top) for layout in layouts]


def layer_index(layout, key):
    return layout.find_layer(db.LayerInfo(*key))


def holds(layout, top, key, flags):
    index = layer_index(layout, key)
    if index is None:
        return False
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = flags
    return not shapes.at_end()


polygon_flags = db.Shapes.SAll & ~db.Shapes.STexts
text_flags = db.Shapes.STexts
present = set()
for layout, top in zip(layouts, tops):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if holds(layout, top, key, db.Shapes.SAll):
            present.add(key)

# Which layers are compared
compared, interconnect, empty = [], [], []
for key in sorted(present):
    if key[0] in stack_numbers:
        interconnect.append(key)
    elif key[0] in known_numbers:
        compared.append(key)
    else:
        fail(f"layer {key[0]}/{key[1]}: not in the kit's layer list, so its place in the stack is unknown")
for key, name in sorted(names.items()):
    if key[0] in below_numbers and key not in present:
        empty.append(key)
for name in required:
    key = keys_by_name[name]
    for path, layout, top in zip((args.before, args.after), layouts, tops):
        if not holds(layout, top, key, polygon_flags):
            fail(f"layer {key[0]}/{key[1]} {name}: empty in {path}, where the chip must have shapes")


# Polygons: XOR in tiles over both layouts, in parallel
class Differences(db.TileOutputReceiver):
    def __init__(self):
        self.count = 0
        self.area = 0
        self.first = None

    def put(self, ix, iy, tile, region, dbu, clip):
        if region.is_empty():
            return
        self.count += region.count()
        self.area += region.area()
        box = region.bbox()
        if self.first is None or (box.left, box.bottom) < (self.first.left, self.first.bottom):
            self.first = box


processor = db.TilingProcessor()
processor.dbu = dbu
processor.threads = args.threads
processor.tile_size(args.tile, args.tile)
receivers = {}
for number, key in enumerate(compared):
    for side, layout, top in zip("ab", layouts, tops):
        index = layer_index(layout, key)
        if index is None:
            index = layout.layer(db.LayerInfo(*key))
        processor.input(f"{side}{number}", layout, top.cell_index(), index)
    receivers[key] = Differences()
    processor.output(f"o{number}", receivers[key])
    processor.queue(f"_output(o{number}, (a{number} ^ b{number}) & _tile, false)")
if compared:
    processor.execute("XOR of the layers below Metal1")


# Texts
# Below Metal1 every text must keep its string and place. Elsewhere the layouts hold millions
# of cell labels, so only their places are compared there, as small boxes, flat.
def text_collection(layout, top, key):
    index = layer_index(layout, key)
    if index is None:
        return db.Texts()
    return db.Texts(top.begin_shapes_rec(index))


def text_list(layout, top, key):
    index = layer_index(layout, key)
    found = []
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        shapes.shape_flags = text_flags
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            found.append((text.string, text.x, text.y))
            shapes.next()
    return collections.Counter(found)


for key in compared:
    name = layer_name(key)
    below = key[0] in below_numbers
    polygons = []
    for layout, top in zip(layouts, tops):
        index = layer_index(layout, key)
        polygons.append(0 if index is None else db.Region(top.begin_shapes_rec(index)).count())
    text_sets = [text_collection(layout, top, key) for layout, top in zip(layouts, tops)]
    if below:
        before_texts, after_texts = (text_list(layout, top, key) for layout, top in zip(layouts, tops))
        text_differences = sum(((before_texts - after_texts) + (after_texts - before_texts)).values())
    else:
        text_differences = (text_sets[0].polygons(1) ^ text_sets[1].polygons(1)).count()
        text_differences += abs(text_sets[0].count() - text_sets[1].count())
    differences = receivers[key]
    label = f"xor {key[0]}/{key[1]} {name} ({'below Metal1' if below else 'outside the interconnect'})"
    if differences.count or text_differences:
        first = differences.first
        where = f", first at ({first.left * dbu:.3f}, {first.bottom * dbu:.3f})" if first else ""
        fail(f"{label}: {differences.count} differing polygons of {differences.area * dbu * dbu:.3f} um2, "
             f"{text_differences} differing texts{where}")
    else:
        print(f"PASS {label}: {polygons[0]} polygons and {text_sets[0].count()} texts, identical")

print(f"interconnect, not compared: {', '.join(layer_name(key) for key in interconnect)}")
print(f"below Metal1, empty in both: {', '.join(layer_name(key) for key in empty)}")
if failures:
    print(f"xor_base_layers: FAIL ({len(failures)} failed, {len(compared)} layers compared)")
    sys.exit(1)
print(f"xor_base_layers: PASS ({len(compared)} layers compared, {len(empty)} layers below Metal1 empty in both)")
