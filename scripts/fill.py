# Density fill for the die GDS (klayout -zz -r scripts/fill.py -rd in_gds=IN -rd out_gds=OUT -rd keepout=X1,Y1,X2,Y2)

import math
import re
import sys
import time

import pya

start = time.time()


def fail(message):
    print("fill: ERROR: " + message)
    sys.exit(1)


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail("missing -rd %s=..." % name)
    return value


in_gds = argument("in_gds")
out_gds = argument("out_gds")
threads = int(argument("threads", "4"))


# Keep-out
# It is taken from the design's DEF, as the routing blockages that cover Metal1 to Metal5 alike, or else given
# in um. Fill of the lower layers must stay out of it.
def read_keepouts(path):
    scale = None
    rects = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[:2] == ["-", "LAYER"] and words[2] in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
                corners = [int(value) for value in re.findall(r"-?\d+", line.split("RECT", 1)[-1])]
                rects.setdefault(words[2], set()).add(tuple(corners[:4]))
            elif words[:2] == ["END", "BLOCKAGES"]:
                break
    if scale is None:
        fail("no UNITS DISTANCE MICRONS in %s" % path)
    common = set.intersection(*rects.values()) if len(rects) == 5 else set()
    return [pya.DBox(*[value / scale for value in corners]) for corners in sorted(common)]


if "keepout" in globals():
    try:
        keepouts = [pya.DBox(*[float(value) for value in keepout.split(",")])]
    except (TypeError, ValueError):
        fail("keepout must be x1,y1,x2,y2 in um, not '%s'" % keepout)
else:
    keepouts = read_keepouts(argument("def_file"))
    if not keepouts:
        fail("no routing blockage covers Metal1 to Metal5 in %s" % def_file)
print("fill: keep-out %s" % ", ".join(str(box) for box in keepouts))

# Layers
# Kit numbers: drawing 0, pin 2, filler 22, nofill 23, slit 24.
ACTIV, GATPOLY, CONT, NSD, METAL1, PSD, TRANS, SALBLOCK = 1, 5, 6, 7, 8, 14, 26, 28
NWELL, NBULAY, EDGESEAL, PWELL, NOMETFILLER = 31, 32, 39, 46, 160
FILLER, NOFILL, SLIT = 22, 23, 24

# Fill groups
# A group fills either with a fixed pattern of squares or, for Metal1 to Metal5, by cutting its free area along
# a mesh. Each group lists the shapes it keeps away from (layer, datatype, spacing in um) and the spacing to
# the component outlines it avoids. Every pitch divides the tile, so tiles join without a spacing error.
TILE = 270.0
FEOL_SPACE = 1.1
groups = [{
    "name": "ActivGatPoly",
    "avoid_rows": True,
    "keepout": True,
    "outline_space": 1.5,
    "half_gap": 0.4,
    "pitch": 5.0,
    "shapes": [(ACTIV, (0.8, 0.8, 4.2, 4.2)), (GATPOLY, (0.45, 0.95, 4.55, 4.05))],
    "avoid": [(ACTIV, 0, FEOL_SPACE), (ACTIV, 20, FEOL_SPACE), (GATPOLY, 0, FEOL_SPACE), (CONT, 0, FEOL_SPACE),
              (PSD, 0, FEOL_SPACE), (NSD, 21, FEOL_SPACE), (SALBLOCK, 0, FEOL_SPACE), (NWELL, 0, FEOL_SPACE),
              (NBULAY, 0, FEOL_SPACE), (TRANS, 0, FEOL_SPACE), (PWELL, 21, 1.5), (ACTIV, FILLER, 1.0),
              (GATPOLY, FILLER, 1.0), (ACTIV, NOFILL, 0.0), (GATPOLY, NOFILL, 0.0)],
}]

# Metal1 to Metal5 fill the free area left at 0.42 um from every wire (MFil.c), cut by a mesh of 5.4 um whose
# 0.42 um lanes give the fill-to-fill space (MFil.b) and whose cells keep each piece within 5 um (MFil.a2).
# Routed Metal2 leaves mostly narrow lanes between wires, which fixed squares miss and cut pieces fill. Parts
# narrower than 1 um (MFil.a1) are opened away. A piece that still breaks the width, space, angle or grid rule
# is dropped whole, because opening can leave two parts of one cell a notch apart. Each layer aims at 50%,
# which keeps clear of the 60% maximum.
METAL_SPACE = 0.42
FILL_SPACE = 0.42
MIN_WIDTH = 1.0
MESH_PITCH = 5.4
for name, layer in [("Metal1", METAL1), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]:
    groups.append({
        "name": name,
        "layer": layer,
        "mesh": True,
        "avoid_rows": False,
        "keepout": True,
        "outline_space": METAL_SPACE,
        "avoid": [(layer, 0, METAL_SPACE), (layer, 2, METAL_SPACE), (layer, FILLER, FILL_SPACE),
                  (layer, NOFILL, 0.0), (layer, SLIT, METAL_SPACE), (TRANS, 0, 1.0), (NOMETFILLER, 0, 0.0)],
        "target": 0.50,
    })

# The top metals may cross the keep-out, like the grid's stripes.
for name, layer in [("TopMetal1", 126), ("TopMetal2", 134)]:
    groups.append({
        "name": name,
        "avoid_rows": False,
        "keepout": False,
        "outline_space": 3.1,
        "half_gap": 1.6,
        "pitch": (9.0, 15.0),
        "shapes": [(layer, (2.0, 2.5, 7.0, 12.5))],
        "avoid": [(layer, 0, 3.1), (layer, 2, 3.1), (layer, FILLER, 3.1), (layer, NOFILL, 0.0),
                  (layer, SLIT, 3.1), (TRANS, 0, 5.0), (NOMETFILLER, 0, 0.0)],
    })

# Input
layout = pya.Layout()
layout.read(in_gds)
dbu = layout.dbu
top = layout.top_cell()
chip_area = top.dbbox().area()
print("fill: read %s (top %s) in %.1f s" % (in_gds, top.name, time.time() - start))


def um(value):
    return int(round(value / dbu))


# Components
# Child cells of the top are vias and the seal ring, whose shapes are avoided one by one, or placed
# components, whose outlines are avoided. A component taller than 10 um is a macro or a pad-ring cell.
seal_cells = set()
row_cells = set()
macro_cells = set()
edgeseal_layer = layout.find_layer(EDGESEAL, 0)
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("VIA") or cell.name.endswith("_DEF_FILL"):
        continue
    if edgeseal_layer is not None and not cell.bbox_per_layer(edgeseal_layer).empty():
        seal_cells.add(index)
    elif cell.dbbox().height() <= 10.0:
        row_cells.add(index)
    else:
        macro_cells.add(index)
if not seal_cells:
    fail("no seal ring (EdgeSeal %d/0) below %s" % (EDGESEAL, top.name))

row_outlines = pya.Region()
macro_outlines = pya.Region()
for instance in top.each_inst():
    index = instance.cell_index
    if index not in row_cells and index not in macro_cells:
        continue
    target = row_outlines if index in row_cells else macro_outlines
    box = instance.cell.bbox()
    cell_array = instance.cell_inst
    for trans in (cell_array.each_cplx_trans() if cell_array.is_complex() else cell_array.each_trans()):
        target.insert(box.transformed(trans))
row_outlines.merge()
macro_outlines.merge()
print("fill: %d row cell types, %d macro and pad types, %d seal ring cell" % (
    len(row_cells), len(macro_cells), len(seal_cells)))

inside_seal = pya.Region()
for index in seal_cells:
    edgeseal = pya.Region(layout.cell(index).begin_shapes_rec(edgeseal_layer))
    for instance in top.each_inst():
        if instance.cell_index == index:
            inside_seal += edgeseal.transformed(instance.cplx_trans).merged().holes()
if inside_seal.is_empty():
    fail("the seal ring encloses nothing")
keepout_region = pya.Region()
for box in keepouts:
    keepout_region.insert(box.to_itype(dbu))

# Mesh
# Cell (i, j) also gets a class, (7 i + 11 j) mod 20, so that a layer over its target can drop whole classes
# and thin its fill evenly.
MESH_CLASSES = 20
mesh = pya.Region()
mesh_class = [pya.Region() for number in range(MESH_CLASSES)]
frame = top.bbox()
pitch = um(MESH_PITCH)
low = um(FILL_SPACE / 2.0)
high = pitch - low
for i in range(frame.left // pitch, frame.right // pitch + 1):
    for j in range(frame.bottom // pitch, frame.top // pitch + 1):
        box = pya.Box(i * pitch + low, j * pitch + low, i * pitch + high, j * pitch + high)
        mesh.insert(box)
        mesh_class[(7 * i + 11 * j) % MESH_CLASSES].insert(box)

# Fill cells
# Fill goes into its own layout while the tiles are processed, and is copied under the top at the end.
fill_layout = pya.Layout()
fill_layout.dbu = dbu
fill_top = fill_layout.create_cell(top.name + "_fill")
for group in groups:
    if group.get("mesh"):
        continue
    cell = fill_layout.create_cell("%s_FILL_%s" % (top.name.upper(), group["name"].upper()))
    outline = pya.Box()
    for layer, (x1, y1, x2, y2) in group["shapes"]:
        box = pya.Box(um(x1), um(y1), um(x2), um(y2))
        cell.shapes(fill_layout.layer(layer, FILLER)).insert(box)
        outline += box
    steps = group["pitch"] if isinstance(group["pitch"], tuple) else (group["pitch"], group["pitch"])
    group.update(cell=cell, box=outline, steps=(pya.Vector(um(steps[0]), 0), pya.Vector(0, um(steps[1]))))


class PatternReceiver(pya.TileOutputReceiver):

    def __init__(self, group):
        self.group = group

    def put(self, ix, iy, tile, region, dbu_value, clip):
        group = self.group
        fill_top.fill_region(region, group["cell"].cell_index(), group["box"], group["steps"][0],
                             group["steps"][1], group["box"].p1)


class AreaReceiver(pya.TileOutputReceiver):

    def __init__(self):
        self.area = 0

    def put(self, ix, iy, tile, area, dbu_value, clip):
        self.area += area


# Tiles
# Each tile yields the area its group may fill: inside the seal ring, off the avoided outlines and the
# keep-out, and clear of every listed shape by its spacing. A pattern group shrinks the tile by half a gap of
# its pattern. A mesh group needs no shrink, because the tile edges run along mesh lanes.
for group in groups:
    began = time.time()
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(TILE, TILE)
    processor.tile_origin(0.0, 0.0)
    processor.tile_border(8.0, 8.0)
    processor.frame = top.dbbox()

    # The processor holds references to its input regions, so they must outlive its run.
    outlines = macro_outlines.dup()
    skipped = set(macro_cells)
    if group["avoid_rows"]:
        outlines += row_outlines
        skipped |= row_cells
    space = um(group["outline_space"])
    outlines = outlines.sized(space)
    processor.input("inside_seal", inside_seal)
    processor.input("outlines", outlines)
    processor.input("keepout", keepout_region)
    if group.get("mesh"):
        expression = "var area = (_tile & inside_seal) - outlines"
    else:
        expression = "var area = (_tile.sized(%d) & inside_seal) - outlines" % -um(group["half_gap"])
    if group["keepout"]:
        expression += " - keepout.sized(%d)" % space
    for layer, datatype, spacing in group["avoid"]:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        if skipped:
            shapes.unselect_cells(list(skipped))
        source = "shapes_%d_%d" % (layer, datatype)
        processor.input(source, shapes)
        expression += " - %s.sized(%d)" % (source, um(spacing))
    expression += ";\n"

    if group.get("mesh"):
        pieces = pya.Region()
        processor.input("mesh", mesh)
        processor.output("pieces", pieces)
        half = um(MIN_WIDTH / 2.0)
        expression += "var pieces = (area & mesh).sized(%d).sized(%d);\n" % (-half, half)
        expression += "pieces = pieces.rectilinear;\n"
        expression += "var bad = pieces.space_check(%d).polygons(1) + pieces.width_check(%d).polygons(1)" % (
            um(FILL_SPACE), um(MIN_WIDTH))
        expression += " + pieces.grid_check(%d, %d).polygons(1);\n" % (um(0.005), um(0.005))
        expression += "_output(pieces, pieces - pieces.interacting(bad))"
    else:
        receiver = PatternReceiver(group)
        processor.output("fill", receiver)
        expression += "_output(fill, area, false)"
    processor.queue(expression)

    # Existing layer area, for the target below
    if "target" in group:
        existing = AreaReceiver()
        processor.output("existing", existing)
        present = []
        for datatype in (0, FILLER):
            index = layout.find_layer(group["layer"], datatype)
            if index is not None:
                processor.input("existing_%d" % datatype, top.begin_shapes_rec(index))
                present.append("existing_%d" % datatype)
        union = " + ".join(present) or "_tile - _tile"
        processor.queue("_output(existing, ((%s) & _tile).area)" % union)

    processor.execute("density fill " + group["name"])

    if not group.get("mesh"):
        count = sum(instance.size() for instance in fill_top.each_inst()
                    if instance.cell_index == group["cell"].cell_index())
        added = ", ".join("%d/%d %.2f%%" % (layer, FILLER, 100.0 * (x2 - x1) * (y2 - y1) * count / chip_area)
                          for layer, (x1, y1, x2, y2) in group["shapes"])
        print("fill: %s: %d cells (%s of the die) in %.1f s" % (group["name"], count, added, time.time() - began))
        continue

    # Target density
    # A layer that the full mesh takes over its target keeps only the first classes of mesh cells.
    total = existing.area * dbu * dbu
    full = pieces.area() * dbu * dbu
    kept = MESH_CLASSES
    if total + full > group["target"] * chip_area:
        kept = int(math.floor(MESH_CLASSES * (group["target"] * chip_area - total) / full))
        kept = max(kept, 0)
        selection = pya.Region()
        for number in range(kept):
            selection += mesh_class[number]
        pieces = pieces.inside(selection)
    fill_top.shapes(fill_layout.layer(group["layer"], FILLER)).insert(pieces)
    added = pieces.area() * dbu * dbu
    print("fill: %s: existing %.2f%%, %d pieces in %d of %d mesh classes, %.2f%% of the die, %.2f%% in all, in %.1f s"
          % (group["name"], 100.0 * total / chip_area, pieces.count(), kept, MESH_CLASSES, 100.0 * added / chip_area,
             100.0 * (total + added) / chip_area, time.time() - began))

# Output
# Pattern cells are checked against the 5 nm grid here. Mesh pieces were checked in their tiles.
grid = um(0.005)
off_grid = [instance for instance in fill_top.each_inst()
            if instance.trans.disp.x % grid or instance.trans.disp.y % grid]
if off_grid:
    fail("%d fill cells off the 5 nm grid, first at %s" % (len(off_grid), off_grid[0].dbbox()))

# The fill goes out as plain shapes in one cell, because the kit's density deck runs several times faster on
# that than on thousands of fill-cell arrays.
fill_top.flatten(True)
fill_index = layout.add_cell(fill_top.name)
layout.cell(fill_index).copy_tree(fill_top)
top.insert(pya.CellInstArray(fill_index, pya.Trans()))
layout.write(out_gds)
print("fill: wrote %s in %.1f s, %.0f MB peak" % (out_gds, time.time() - start, pya.Timer.memory_size() / 1e6))
