# GDS of sdu_chip from the routed DEF, with the kit's cells, a seal ring and fill

import argparse
import array
import multiprocessing
import os
import re
import subprocess
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--kit", required=True)
parser.add_argument("--top", default="sdu_chip")
parser.add_argument("--klayout", default="klayout")
parser.add_argument("--jobs", type=int, default=3)
args = parser.parse_args()

start = time.time()
work_dir = os.path.dirname(os.path.abspath(args.gds))
os.makedirs(work_dir, exist_ok=True)


def step(text):
    print(f"[{time.time() - start:6.1f} s] {text}", flush=True)


def fail(text):
    print(f"gds: {text}", file=sys.stderr)
    sys.exit(1)


# Views of the kit
sram_masters = [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
]
lef_files = [f"{args.kit}/lef/{name}.lef" for name in
             ["sg13g2_tech", "sg13g2_stdcell", "sg13g2_io", "bondpad_70x70", *sram_masters]]
gds_files = [f"{args.kit}/gds/{name}.gds" for name in
             ["sg13g2_stdcell", "sg13g2_io", "bondpad_70x70", *sram_masters]]
for path in lef_files + gds_files:
    if not os.path.isfile(path):
        fail(f"missing view {path}")

# Stream the DEF
# The technology's reader options with the kit's layer map put pins on datatype 2 and
# their names as labels on datatype 25 of the pin's metal, as the kit's own cells have them.
technology = db.Technology()
technology.load(f"{args.kit}/sg13g2.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = f"{args.kit}/sg13g2.map"
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(args.def_file, options)
if not layout.has_cell(args.top):
    fail(f"{args.def_file} has no design {args.top}")
top = layout.cell(args.top)
dbu = layout.dbu


# Drawing grid of the kit, 5 nm
drawing_grid = round(0.005 / dbu)


def on_grid(value):
    return drawing_grid * (value // drawing_grid)


step(f"read {args.def_file}")

# Merge the cells' layouts
# Each LEF abstract is emptied and filled again from the kit's GDS of the same name; via
# cells of the DEF keep their shapes.
abstracts = {layout.cell(index).name for index in top.called_cells()
             if not layout.cell(index).name.startswith("VIA_")}
kit_cells = {}
for path in gds_files:
    source = db.Layout()
    source.read(path)
    for cell in source.each_cell():
        kit_cells.setdefault(cell.name, path)
for name in abstracts:
    if name in kit_cells:
        layout.cell(name).clear()
for path in gds_files:
    layout.read(path)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
step("merged the cells' GDS")

# No LEF abstract may stay without its layout
missing = sorted(name for name in abstracts if name not in kit_cells)
if missing:
    fail(f"cells with no GDS: {', '.join(missing[:10])}")
empty = sorted(layout.cell(index).name for index in top.called_cells()
               if layout.cell(index).bbox().empty())
if empty:
    print(f"cells that are empty in the kit's own GDS: {', '.join(empty)}")
    if any(name in abstracts for name in empty):
        fail("a placed cell is empty")

# Instances by kind
# I/O cells and bond pads are the kit's and get no fill at all. The ring's corner and filler
# cells hold only the supply rails (nothing on Metal2), so Metal2 to Metal5 fill runs between
# their rails. The SRAMs block Metal1 to Metal4, where their LEF has obstructions.
pad_prefixes = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
io_prefixes = ("sg13g2_IOPad", "bondpad_")
io_cells, sram_cells = set(), set()
pad_boxes, io_boxes, sram_boxes, cell_boxes = db.Region(), db.Region(), db.Region(), db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    cell_boxes.insert(instance.bbox())
    if name.startswith(pad_prefixes):
        pad_boxes.insert(instance.bbox())
    if name.startswith(io_prefixes):
        io_cells.add(instance.cell_index)
        io_boxes.insert(instance.bbox())
    elif name in sram_masters:
        sram_cells.add(instance.cell_index)
        sram_boxes.insert(instance.bbox())

# Standard cell rows
# Rows will hold filler cells in the final design, so they count as cell area for the
# front-end and Metal1 fill.
with open(f"{args.kit}/lef/sg13g2_stdcell.lef") as lef:
    found = re.search(r"^SITE\s+CoreSite\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.M | re.S)
if found is None:
    fail("the cell LEF has no CoreSite")
site = (round(float(found[1]) / dbu), round(float(found[2]) / dbu))
rows = db.Region()
with open(args.def_file) as def_text:
    for line in def_text:
        if line.startswith("COMPONENTS"):
            break
        if line.startswith("ROW "):
            words = line.split()
            x, y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x, step_y = int(words[11]), int(words[12])
            width = site[0] + (count_x - 1) * step_x if count_x > 1 else site[0]
            height = site[1] + (count_y - 1) * step_y if count_y > 1 else site[1]
            rows.insert(db.Box(x, y, x + width, y + height))
step(f"{cell_boxes.count()} cells, {rows.count()} rows")

# Seal ring
# The kit's script draws its seal ring PCell as wide as the die, with the EdgeSeal
# boundary on the die's edge, and we copy its polygons flat into the top cell. Its two
# notes on the TEXT layer are left out, since they are no net labels and one holds a
# line break. The PCell lays its width along y and its height along x, so the die's
# height goes in as the width: on a square die this changes nothing, and on the 2,586 by
# 3,085 um derivative the ring came out turned by a quarter until it did.
die = top.bbox()
kit_klayout = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
seal_script = os.path.join(kit_klayout, "tech", "scripts", "sealring.py")
seal_gds = os.path.join(work_dir, "sealring.gds")
if os.path.exists(seal_gds):
    os.remove(seal_gds)
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit_klayout)
command = [args.klayout, "-n", "sg13g2", "-zz", "-r", seal_script,
           "-rd", f"width={die.height() * dbu}", "-rd", f"height={die.width() * dbu}",
           "-rd", f"output={seal_gds}"]
result = subprocess.run(command, env=environment, capture_output=True, text=True)
if result.returncode != 0 or not os.path.isfile(seal_gds):
    fail(f"the seal ring script failed: {result.stdout[-500:]} {result.stderr[-500:]}")
seal = db.Layout()
seal.read(seal_gds)
seal_top = seal.top_cell()
seal_top.flatten(True)
if seal.dbu != layout.dbu:
    fail("the seal ring has another database unit")
seal_shapes = {}
for index in seal.layer_indexes():
    info = seal.get_info(index)
    polygons = db.Region(seal_top.shapes(index))
    if not polygons.is_empty():
        seal_shapes[(info.layer, info.datatype)] = polygons
        top.shapes(layout.layer(info.layer, info.datatype)).insert(polygons)
if seal_top.bbox() != die:
    fail(f"the seal ring {seal_top.bbox()} is not the die {die}")

# The ring must keep clear of the bond pads and pad cells
seal_clearance = 10.0
ring = db.Region()
for (number, datatype), shapes in seal_shapes.items():
    if datatype == 0 and number != 39:
        ring += shapes
ring.merge()
close = ring.separation_check(pad_boxes, round(50.0 / dbu))
gap = min((pair.distance() for pair in close.each()), default=round(50.0 / dbu)) * dbu
if gap < seal_clearance:
    fail(f"the seal ring comes within {gap:.2f} um of a pad")
inside = seal_shapes[(39, 0)].merged().holes()
step(f"seal ring inside the die, {gap:.1f} um from the nearest pad or bond pad")

# Fill
# Each entry gives the layers of one fill piece with their inset from the piece's outline,
# the piece sizes from largest to smallest, the space between pieces and the spacing from
# that layer's own drawn shapes. The kit's deck counts drawn and filler (datatype 22)
# shapes for its density rules: AFil.g and AFil.g1 hold global Activ to 35 to 55%, AFil.g2
# and AFil.g3 each 800 um window to 25 to 65%, GFil.g global GatPoly to at least 15%, M1.j,
# M1.k, Mn.j and Mn.k global Metal1 to Metal5 to 35 to 60%, MFil.h and MFil.k each 800 um
# window to 25 to 75%, TM1.c, TM1.d, TM2.c and TM2.d global TopMetal1 and TopMetal2 to 25
# to 70%.
#
# Activ filler squares lie under GatPoly filler squares that overlap them by 0.2 um
# (GFil.j asks 0.18). Both keep 1.5 um from every cell and row (AFil.c 1.1 to Cont and
# GatPoly, AFil.d 1.0 to NWell, AFil.i 1.5 to PWell:block, GFil.d 1.1 to Activ, pSD and
# SalBlock, GFil.e 1.1 to NWell), so no device layer lies over a cell. Sizes keep AFil.a
# and GFil.a (at most 5 um), AFil.b (0.42 um space) and GFil.c (0.8 um space).
#
# Metal filler pieces are whole squares of 1.0 to 4.58 um (M1Fil.a1 to M5Fil.a1 ask at
# least 1.0 um, MFil.a2 at most 5.0 um), 0.42 um from each other (M1Fil.b to M5Fil.b) and
# from drawn metal (MFil.c), 1.1 um from TRANS (MnFil.d asks 1.0). Most of the core's free
# Metal2 lies in gaps of a few tracks between vertical wires, where only the small squares
# fit, so they follow the large ones in more passes than on the other layers. Metal3 to
# Metal5 carry about twice Metal2's drawn share, and with pieces 0.42 um apart Metal5 went
# over Mn.k's 60%, so their pieces keep 0.8 um apart. TopMetal filler keeps TM1Fil.a,
# TM1Fil.a1 and the TM2Fil equivalents (5 to 10 um wide), TMxFil.b (3 um space) and
# TMxFil.c (3 um to drawn metal).
#
# A piece is placed either on the entry's grid, which is the same in every tile, or in
# passes that align each free polygon's pieces on their own. An opening restricts a size
# to free areas at least that wide, since large squares in narrow gaps waste the space
# around them.
metal_layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
                "TopMetal1": 126, "TopMetal2": 134}
filler_datatype = 22
front_end_keepout = 1.5
metal_pieces = [(4.58, 4.58, "grid", 10.0), (1.6, 1.6, "grid", 0.0), (1.2, 1.2, 1, 0.0), (1.0, 1.0, 2, 0.0)]
metal2_pieces = [(4.58, 4.58, "grid", 10.0), (1.6, 1.6, "grid", 0.0), (1.2, 1.2, 2, 0.0), (1.0, 1.0, 4, 0.0)]
upper_pieces = [(3.0, 3.0, "grid", 10.0), (1.6, 1.6, "grid", 0.0), (1.2, 1.2, 1, 0.0), (1.0, 1.0, 2, 0.0)]
fills = [
    {"name": "Activ and GatPoly", "layer": None, "layers": [(5, 0.0), (1, 0.2)],
     "spacing": front_end_keepout, "gap": 0.8,
     "pieces": [(5.0, 10.0, "grid", 0.0), (5.0, 5.0, 1, 0.0), (2.0, 2.0, 1, 0.0)]},
    {"name": "Metal1", "layer": 8, "layers": [(8, 0.0)], "spacing": 0.42, "gap": 0.42, "pieces": metal_pieces},
    {"name": "Metal2", "layer": 10, "layers": [(10, 0.0)], "spacing": 0.42, "gap": 0.42, "pieces": metal2_pieces},
    *({"name": name, "layer": number, "layers": [(number, 0.0)], "spacing": 0.42, "gap": 0.8,
       "pieces": upper_pieces}
      for name, number in metal_layers.items() if name in ("Metal3", "Metal4", "Metal5")),
    *({"name": name, "layer": number, "layers": [(number, 0.0)], "spacing": 3.0, "gap": 6.0,
       "pieces": [(6.0, 6.0, "grid", 0.0)]}
      for name, number in metal_layers.items() if name.startswith("TopMetal")),
]

# Fill stays 5 um inside the seal ring (Seal.b asks 4.9 um from Activ)
fill_area = inside.sized(round(-5.0 / dbu))

# Keep-out shapes in a scratch cell, so that each tile reads only those near it
scratch = layout.create_cell("fill_keepouts")
keepout_layers = {}


def keepout_layer(name, region):
    index = layout.insert_layer(db.LayerInfo(name))
    scratch.shapes(index).insert(region)
    keepout_layers[name] = index


keepout_layer("cells", cell_boxes)
keepout_layer("rows", rows)
keepout_layer("pads", pad_boxes)
keepout_layer("ios", io_boxes)
keepout_layer("srams", sram_boxes)

# Only the top cell and its vias are searched for drawn shapes on the layers where cells
# are kept out whole, and I/O cells and SRAMs are never searched
via_cells = {index for index in top.called_cells() if layout.cell(index).name.startswith("VIA_")}
not_vias = [index for index in top.called_cells() if index not in via_cells]
blocked_cells = sorted(io_cells | sram_cells)


def nearby(index, box, cell=None, skip=()):
    shapes = (cell or top).begin_shapes_rec_overlapping(index, box)
    if skip:
        shapes.unselect_cells(list(skip))
    return db.Region(shapes)


def drawn(number, box, skip):
    region = db.Region()
    for datatype in (0, 2):
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += nearby(index, box, skip=skip)
    return region


# Pieces are placed as outlines on a scratch layer and drawn on their real layers at the end
outline_layer = layout.insert_layer(db.LayerInfo())
placer = layout.create_cell("fill_placer")
tile_target = 200.0
for fill in fills:
    tag = fill["name"].split()[0]
    gap = round(fill["gap"] / dbu)
    fill["cells"] = []
    for width, height, placement, opening in fill["pieces"]:
        outline = db.Box(0, 0, round(width / dbu), round(height / dbu))
        cell = layout.create_cell(f"fill_{tag}_{len(fill['cells'])}")
        cell.shapes(outline_layer).insert(outline)
        fill["cells"].append({"cell": cell.cell_index(), "box": outline,
                              "row": db.Vector(outline.width() + gap, 0),
                              "column": db.Vector(0, outline.height() + gap),
                              "placement": placement, "opening": round(opening / 2 / dbu)})


# Pieces of one fill in every jobs-th column of tiles, from column share on
def place(fill_index, share):
    fill = fills[fill_index]
    spacing = round(fill["spacing"] / dbu)
    gap = round(fill["gap"] / dbu)
    layer = fill["layer"]
    pieces = fill["cells"]
    placed_pieces = [db.Region() for _ in pieces]

    # What each tile keeps out
    if layer is None or layer == 8:
        outlines = ["cells", "rows"]
        skip = not_vias
        numbers = [1, 5, 6, 7, 14, 28, 31, 32, 46] if layer is None else [8]
    else:
        outlines = ["ios", "srams"] if layer in (10, 30, 50) else ["ios"]
        if layer in (126, 134):
            outlines = ["pads"]
        skip = blocked_cells
        numbers = [layer]
    trans_distance = round((4.9 if layer in (126, 134) else 1.1) / dbu)

    # Tiles on the first piece's grid, with every tile edge in the middle of that grid's
    # gaps. Every piece stays half a gap inside its tile, so pieces of neighbouring tiles
    # keep a whole gap from each other.
    area = fill_area.bbox()
    edge = gap // 2
    origin = area.p1 + db.Vector(gap - edge, gap - edge)
    origin = db.Point(on_grid(origin.x), on_grid(origin.y))
    step_x, step_y = pieces[0]["row"].x, pieces[0]["column"].y
    tile_x = step_x * max(1, round(tile_target / (step_x * dbu)))
    tile_y = step_y * max(1, round(tile_target / (step_y * dbu)))
    for x in range(area.left + share * tile_x, area.right, args.jobs * tile_x):
        for y in range(area.bottom, area.top, tile_y):
            tile_box = db.Box(x, y, min(x + tile_x, area.right), min(y + tile_y, area.top))
            free = fill_area & db.Region(tile_box.enlarged(-edge, -edge))
            if free.is_empty():
                continue
            search = tile_box.enlarged(spacing + step_x, spacing + step_y)
            keepout = db.Region()
            for name in outlines:
                keepout += nearby(keepout_layers[name], search, scratch)
            for number in numbers:
                keepout += drawn(number, search, skip)
                nofill = layout.find_layer(number, 23)
                if nofill is not None:
                    keepout += nearby(nofill, search)
            keepout = keepout.sized(spacing)
            trans = layout.find_layer(26, 0)
            if trans is not None:
                keepout += nearby(trans, search).sized(trans_distance)
            free -= keepout

            # Largest pieces first, each size a gap away from those placed before it
            for piece, placed_here in zip(pieces, placed_pieces):
                if free.is_empty():
                    break
                region = free
                if piece["opening"]:
                    region = free.sized(-piece["opening"]).sized(piece["opening"]) & free
                passes = 1 if piece["placement"] == "grid" else piece["placement"]
                for _ in range(passes):
                    if region.is_empty():
                        break
                    left = db.Region()
                    placer.fill_region(region, piece["cell"], piece["box"], piece["row"], piece["column"],
                                       origin if piece["placement"] == "grid" else None,
                                       left, db.Vector(gap, gap), None)
                    region = left

                # A region made from a shape iterator reads the layout lazily, so the
                # pieces are copied before the placer is cleared
                placed = db.Region()
                placed.insert(placer.begin_shapes_rec(outline_layer))
                placer.clear_insts()

                # A piece placed without a fixed origin may lie off the kit's 5 nm drawing grid.
                # Each is moved down and left onto it, and kept only if it is still in free space.
                snapped = db.Region()
                for polygon in placed.each():
                    box = polygon.bbox()
                    snapped.insert(box.moved(on_grid(box.left) - box.left, on_grid(box.bottom) - box.bottom))
                placed = snapped.inside(free)
                if not placed.is_empty():
                    placed_here += placed
                    free -= placed.sized(gap)

    # Corners as flat integers, to pass between processes
    corners = []
    for placed_here in placed_pieces:
        values = array.array("q")
        for polygon in placed_here.each():
            box = polygon.bbox()
            values.extend((box.left, box.bottom, box.right, box.top))
        corners.append(values)
    return corners


# Columns of tiles go to parallel processes that share the layout read so far
jobs = [(fill_index, share) for fill_index in range(len(fills)) for share in range(args.jobs)]
with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
    results = pool.starmap(place, jobs, chunksize=1)
step(f"placed the fill in {args.jobs} processes")

filled = {}
for fill_index, fill in enumerate(fills):
    gap = round(fill["gap"] / dbu)
    placed_pieces = []
    for rank in range(len(fill["cells"])):
        region = db.Region()
        for (index, _), corners in zip(jobs, results):
            if index == fill_index:
                values = corners[rank]
                for offset in range(0, len(values), 4):
                    region.insert(db.Box(*values[offset:offset + 4]))
        placed_pieces.append(region)

    # Pieces too close to each other are dropped whole. The merged outlines must show no
    # space under the gap and no two pieces touching.
    for _ in range(5):
        every = db.Region()
        for region in placed_pieces:
            every += region
        every.merged_semantics = False
        merged = every.merged()
        close = merged.space_check(gap)
        bad = every.interacting(close.second_edges()) + every.interacting(merged.interacting(every, 2))
        if bad.is_empty():
            break
        print(f"{fill['name']}: dropped {bad.count()} pieces closer than {gap * dbu:.2f} um")
        placed_pieces = [region - bad for region in placed_pieces]
    else:
        fail(f"{fill['name']} fill still has pieces closer than {gap * dbu:.2f} um")

    # Shapes on the real layers, flat in the top cell
    for number, inset in fill["layers"]:
        index = layout.layer(number, filler_datatype)
        for region in placed_pieces:
            shapes = region.sized(-round(inset / dbu)) if inset else region
            filled[number] = filled.get(number, 0) + shapes.area() * dbu * dbu
            top.shapes(index).insert(shapes)
    for piece in fill["cells"]:
        layout.delete_cell(piece["cell"])
    counts = ", ".join(f"{region.count()} of {piece['box'].width() * dbu:g} um"
                       for region, piece in zip(placed_pieces, fill["cells"]))
    step(f"{fill['name']} fill: {counts}")

placer.delete()
scratch.delete()
for index in [*keepout_layers.values(), outline_layer]:
    layout.delete_layer(index)

die_area = die.area() * dbu * dbu
for number, area in sorted(filled.items()):
    print(f"filler on {number}/{filler_datatype}: {area / 1e6:.3f} mm2, {100 * area / die_area:.1f}% of the die")

layout.write(args.gds)
step(f"wrote {args.gds}")
