# ==============================================================================
# finish_gds.py    Seal ring, nofill markers and own fill
# ==============================================================================

import argparse
import multiprocessing
import sys
import time

import klayout.db as db

# ------------------------------------------------------------------------------
# Layers of the kit
# ------------------------------------------------------------------------------

ACTIV_FILL   = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL    = (39, 0)
BOUNDARY     = 189
PIN          = 2
NOFILL       = 23

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
CUTS   = [6, 19, 29, 49, 66, 125, 133]

# Activ, GatPoly, Cont, nSD, nSD:block, pSD, TRANS, SalBlock, NWell, nBuLay,
# ThickGateOx and PWell:block
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0),
             (31, 0), (32, 0), (44, 0), (46, 21)]

# Memories, I/O cells and bond pads carry the SRAM, Substrate or dfpad layer.
BLOCK_MARKERS = [(25, 0), (40, 0), (41, 0)]

GRID_NM = 5

# ------------------------------------------------------------------------------
# Fill tiles, in um
# ------------------------------------------------------------------------------

# Each tile holds an Activ rectangle, a GatPoly bar above it and a short bar
# beside it. Fillers of one kind keep the kit's own spacing (1.0 Activ, 0.8
# GatPoly), and the two kinds stand 0.2 apart, which no rule judges. The small
# tile takes what the large one leaves.
TILES = {
    "fill_front_large": {"size":    (5.0, 5.0),
                         "activ":   [(0.0, 0.0, 3.7, 3.2)],
                         "gatpoly": [(0.0, 3.4, 4.2, 4.8), (3.9, 0.6, 4.8, 2.6)]},
    "fill_front_small": {"size":    (2.5, 2.5),
                         "activ":   [(0.0, 0.0, 1.5, 1.2)],
                         "gatpoly": [(0.0, 1.4, 1.7, 2.3)]},
}

# The tile edge stands 1.1 um off every cell outline, which covers AFil.c,
# AFil.c1, AFil.d, AFil.e, GFil.d and GFil.e against whatever the cell draws.
CELL_SPACING    = 1.1
GATPOLY_SPACING = 0.8

# Metal1 tile, in um. Between the 0.44 um rails of a 3.78 um row there are
# 2.5 um left once both rails keep MFil.c's 0.42 um, so the bar is 2.4 um
# high. The kit's own pattern of 1 um squares leaves Metal1 near 33% on this
# die, under the 35% of M1.j.
METAL1_FILL    = (8, 22)
METAL1_BOX     = (0.0, 0.0, 4.0, 2.4)
METAL1_STEP    = (4.6, 3.2)
METAL_SPACING  = 0.42

# Metal2 to Metal5 squares, in um, with their passes. Routed wires leave
# channels only a few tracks wide, so a grid of squares with one global origin
# (the kit's pattern) finds few places there. The squares are placed with a
# local origin in each piece of the fill area, and later passes at other
# offsets take what the earlier ones left. The fill cell's box carries half
# of the 0.42 um spacing (MFil.c, MxFil.b) on every side, so boxes that do not
# overlap keep the spacing to each other and to the wires.
METAL_SQUARES = [
    {"size": 2.0, "step": 2.6, "offset": None},
    {"size": 1.0, "step": 1.42, "offset": None},
    {"size": 1.0, "step": 1.42, "offset": (0.5, 0.5)},
    {"size": 1.0, "step": 1.42, "offset": (0.9, 0.2)},
    {"size": 1.0, "step": 1.42, "offset": (0.2, 0.9)},
]
SQUARE_METALS    = ["Metal2", "Metal3", "Metal4", "Metal5"]
TRANS            = (26, 0)
NO_METAL_FILL    = (160, 0)
TRANS_SPACING    = 1.0
SQUARE_TILE      = 100.0

# Seal.b asks 4.9 um from the seal ring to drawn Activ; the fill keeps the same.
SEAL_SPACING = 5.0

# Closing gaps narrower than this joins the pad ring into one keep-out.
BLOCK_CLOSING = 10.0


def log(message):
    print(f"[finish_gds] {message}", flush=True)


def snap_out(box, grid):
    return db.Box(box.left // grid * grid, box.bottom // grid * grid,
                  -(-box.right // grid) * grid, -(-box.top // grid) * grid)


def top_cell(layout):
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"[finish_gds] expected one top cell, found {', '.join(c.name for c in tops)}")
    return tops[0]


def die_box(layout, top):
    found = db.Box()
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer == BOUNDARY:
            found += db.Region(top.shapes(layer)).bbox()
    return found if not found.empty() else top.bbox()


# ------------------------------------------------------------------------------
# Die size for the kit's sealring.py
# ------------------------------------------------------------------------------

def print_die(arguments):
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.layer_map.map(f"{BOUNDARY}/*", 0)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(arguments.gds, options)
    top = top_cell(layout)
    found = die_box(layout, top)

    # No boundary shape: the whole layout then counts.
    if found.empty():
        layout = db.Layout()
        layout.read(arguments.gds)
        found = top_cell(layout).bbox()
    die = found.to_dtype(layout.dbu)
    print(f"-rd width={die.width():.3f} -rd height={die.height():.3f} "
          f"-rd offset_x={die.left:.3f} -rd offset_y={die.bottom:.3f}")


# ------------------------------------------------------------------------------
# Seal ring, keep-outs and fill
# ------------------------------------------------------------------------------

def add_seal_ring(layout, top, seal_path):
    seal = db.Layout()
    seal.read(seal_path)
    seal_top = top_cell(seal)
    if abs(seal.dbu - layout.dbu) > 1e-9:
        sys.exit("[finish_gds] the seal ring and the design differ in database unit")

    # The ring must clear everything that the flow drew.
    inside = db.Region(seal_top.begin_shapes_rec(seal.layer(*EDGE_SEAL))).holes()
    drawn = db.Region()
    for instance in top.each_inst():
        drawn.insert(instance.bbox())
    for metal in METALS.values():
        drawn.insert(top.shapes(layout.layer(metal, 0)))
    outside = drawn - inside
    if inside.is_empty() or not outside.is_empty():
        sys.exit(f"[finish_gds] the seal ring meets the layout at {outside.bbox().to_dtype(layout.dbu)}")

    for layer in seal.layer_indexes():
        region = db.Region(seal_top.begin_shapes_rec(layer))
        if not region.is_empty():
            info = seal.get_info(layer)
            top.shapes(layout.layer(info.layer, info.datatype)).insert(region.merged())
    return inside


def draw_pins(layout, top):
    for name, metal in METALS.items():
        pins = db.Region(top.shapes(layout.layer(metal, PIN)))
        if pins.is_empty():
            continue
        drawn = db.Region(top.begin_shapes_rec(layout.layer(metal, 0))) & pins
        missing = pins - drawn
        if not missing.is_empty():
            top.shapes(layout.layer(metal, 0)).insert(missing)
            log(f"{name}: {missing.count()} pin shapes drawn on the metal")


def classify(layout, top):
    markers = [layout.find_layer(*pair) for pair in BLOCK_MARKERS]
    markers = [layer for layer in markers if layer is not None]
    metal_layers = {name: layout.find_layer(metal, 0) for name, metal in METALS.items()}
    kinds = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if any(not cell.bbox(layer).empty() for layer in markers):
            used = [name for name, layer in metal_layers.items() if layer is not None and not cell.bbox(layer).empty()]
            highest = max((list(METALS).index(name) for name in used), default=-1)
            kinds[cell.cell_index()] = ("block", list(METALS)[:highest + 1])
        else:
            # A cell with nothing but metal and cuts is a via.
            drawn = [layer for layer in layout.layer_indexes()
                     if layout.get_info(layer).layer not in [*METALS.values(), *CUTS] and not cell.bbox(layer).empty()]
            kinds[cell.cell_index()] = ("cell", []) if drawn else ("via", [])
    return kinds


def keep_outs(layout, top):
    kinds = classify(layout, top)
    grid = round(GRID_NM * 1e-3 / layout.dbu)
    cells, blocks = db.Region(), {name: db.Region() for name in METALS}
    counts = {"cell": 0, "block": 0, "via": 0}
    for instance in top.each_inst():
        kind, metals = kinds[instance.cell_index]
        counts[kind] += instance.size()
        if kind == "via":
            continue
        box = snap_out(instance.bbox(), grid)
        cells.insert(box)
        for name in metals:
            blocks[name].insert(box)
    log(f"instances: {counts['cell']} cells, {counts['block']} blocks, {counts['via']} vias")

    closing = round(BLOCK_CLOSING / layout.dbu)
    for name, region in blocks.items():
        if not region.is_empty():
            marker = region.merged().sized(closing).sized(-closing)
            top.shapes(layout.layer(METALS[name], NOFILL)).insert(marker)
            log(f"{name}: nofill over {marker.area() * layout.dbu ** 2 / 1e6:.3f} mm2 of blocks")
    return cells.merged()


def front_end_fill(layout, top, inside, cells):
    dbu = layout.dbu
    front = db.Region()
    for pair in FRONT_END:
        layer = layout.find_layer(*pair)
        if layer is not None:
            front.insert(top.shapes(layer))
    keep = (cells + front).merged().sized(round(CELL_SPACING / dbu))
    area = inside.sized(-round(SEAL_SPACING / dbu)) - keep
    log(f"front-end fill area {area.area() * dbu ** 2 / 1e6:.3f} mm2 in {area.count()} polygons")

    # Tile cells
    tiles = {}
    for name, tile in TILES.items():
        cell = layout.create_cell(name)
        for box in tile["activ"]:
            cell.shapes(layout.layer(*ACTIV_FILL)).insert(db.DBox(*box))
        for box in tile["gatpoly"]:
            cell.shapes(layout.layer(*GATPOLY_FILL)).insert(db.DBox(*box))
        tiles[name] = (cell, db.DBox(0, 0, *tile["size"]).to_itype(dbu))

    # The large tile at two offsets, then the small one. Each pass leaves the
    # next 0.8 um from its tiles, the GatPoly fillers' spacing.
    margin = round(GATPOLY_SPACING / dbu)
    passes = [("fill_front_large", 0.0), ("fill_front_large", 0.5), ("fill_front_small", None)]
    for name, offset in passes:
        cell, box = tiles[name]
        origin = None if offset is None else db.Point(round(box.width() * offset), round(box.height() * offset))
        remaining = db.Region()
        top.fill_region(area, cell.cell_index(), box, origin, remaining, db.Vector(margin, margin), None)
        area = remaining
    for name, (cell, box) in tiles.items():
        count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        log(f"{name}: {count} tiles, {count * box.area() * dbu ** 2 / 1e6:.3f} mm2")
        if count == 0:
            layout.delete_cell(cell.cell_index())


def metal1_fill(layout, top, inside, threads):
    dbu = layout.dbu
    metal = layout.layer(METALS["Metal1"], 0)
    store = db.DeepShapeStore()
    store.threads = threads
    keep = db.Region(top.begin_shapes_rec(metal), store).sized(round(METAL_SPACING / dbu)).flatten()
    keep += db.Region(top.shapes(layout.layer(METALS["Metal1"], NOFILL)))
    area = inside.sized(-round(SEAL_SPACING / dbu)) - keep
    log(f"Metal1 fill area {area.area() * dbu ** 2 / 1e6:.3f} mm2 in {area.count()} polygons")

    cell = layout.create_cell("fill_metal1")
    box = db.DBox(*METAL1_BOX).to_itype(dbu)
    cell.shapes(layout.layer(*METAL1_FILL)).insert(box)
    row = db.Vector(round(METAL1_STEP[0] / dbu), 0)
    column = db.Vector(0, round(METAL1_STEP[1] / dbu))

    # Each gap between two rails is a polygon of its own, and a local origin
    # puts one bar into it.
    top.fill_region(area, cell.cell_index(), box, row, column, None)
    count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    log(f"fill_metal1: {count} bars, {count * box.area() * dbu ** 2 / 1e6:.3f} mm2")


def square_tile(task):
    name, tile = task
    layout, top, border, guard, cells = SQUARE_JOB
    dbu = layout.dbu
    half = round(METAL_SPACING / 2 / dbu)
    number = METALS[name]
    reach = tile.enlarged(round(1.0 / dbu), round(1.0 / dbu))

    keep = db.Region()
    for datatype in (0, PIN, 22):
        layer = layout.find_layer(number, datatype)
        if layer is not None:
            keep += db.Region(top.begin_shapes_rec_overlapping(layer, reach))
    keep = keep.sized(half)
    keep += db.Region(top.shapes(layout.layer(number, NOFILL))) & db.Region(reach)
    area = (border & db.Region(tile)) - keep - (guard & db.Region(reach))

    # Squares go into a scratch cell of this process's copy of the layout, and
    # only their positions return.
    scratch = layout.create_cell("fill_scratch")
    placed = []
    for square in METAL_SQUARES:
        cell = cells[(name, square["size"])]
        box = db.DBox(0, 0, square["size"] + METAL_SPACING, square["size"] + METAL_SPACING).to_itype(dbu)
        step = round(square["step"] / dbu)
        offset = square["offset"]
        origin = None if offset is None else db.DPoint(*offset).to_itype(dbu) + db.Vector(tile.left, tile.bottom)
        remaining = db.Region()
        scratch.fill_region(area, cell, box, db.Vector(step, 0), db.Vector(0, step), origin, remaining,
                            db.Vector(0, 0), None)
        area = remaining
    for instance in scratch.each_inst():
        array = instance.cell_inst
        placed.append((array.cell_index, array.trans.disp.x, array.trans.disp.y,
                       array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb))
    return name, placed


def square_fill(layout, top, inside, threads):
    global SQUARE_JOB
    dbu = layout.dbu
    half = round(METAL_SPACING / 2 / dbu)
    border = inside.sized(-round(SEAL_SPACING / dbu))

    # TRANS and the kit's no-fill layer hold back every metal
    guard = db.Region()
    for pair, spacing in [(TRANS, TRANS_SPACING), (NO_METAL_FILL, 0.0)]:
        layer = layout.find_layer(*pair)
        if layer is not None:
            guard += db.Region(top.begin_shapes_rec(layer)).sized(max(round(spacing / dbu) - half, 0))

    cells = {}
    for name in SQUARE_METALS:
        for square in METAL_SQUARES:
            size = square["size"]
            if (name, size) not in cells:
                cell = layout.create_cell(f"fill_{name.lower()}_{size:g}")
                cell.shapes(layout.layer(METALS[name], 22)).insert(
                    db.DBox(0, 0, size, size).moved(METAL_SPACING / 2, METAL_SPACING / 2))
                cells[(name, size)] = cell.cell_index()

    # Tiles of the die, filled by forked workers
    size = round(SQUARE_TILE / dbu)
    extent = border.bbox()
    tasks = [(name, db.Box(x, y, x + size, y + size)) for name in SQUARE_METALS
             for x in range(extent.left, extent.right, size) for y in range(extent.bottom, extent.top, size)]
    SQUARE_JOB = (layout, top, border, guard, cells)
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        results = pool.map(square_tile, tasks, chunksize=4)

    area = {name: 0.0 for name in SQUARE_METALS}
    sizes = {index: size for (name, size), index in cells.items()}
    for name, placed in results:
        for index, x, y, ax, ay, bx, by, na, nb in placed:
            if na * nb > 1:
                top.insert(db.CellInstArray(index, db.Trans(db.Vector(x, y)), db.Vector(ax, ay), db.Vector(bx, by), na, nb))
            else:
                top.insert(db.CellInstArray(index, db.Trans(db.Vector(x, y))))
            area[name] += max(na * nb, 1) * sizes[index] ** 2
    for name in SQUARE_METALS:
        log(f"{name}: {area[name] / 1e6:.3f} mm2 of squares")


def finish(arguments):
    start = time.time()
    layout = db.Layout()
    layout.read(arguments.gds)
    top = top_cell(layout)
    log(f"read {arguments.gds} in {time.time() - start:.0f} s, die {die_box(layout, top).to_dtype(layout.dbu)}")

    step = time.time()
    inside = add_seal_ring(layout, top, arguments.seal)
    draw_pins(layout, top)
    cells = keep_outs(layout, top)
    log(f"seal ring, pins and keep-outs in {time.time() - step:.0f} s")

    step = time.time()
    front_end_fill(layout, top, inside, cells)
    log(f"front-end fill in {time.time() - step:.0f} s")

    step = time.time()
    metal1_fill(layout, top, inside, arguments.threads)
    log(f"Metal1 fill in {time.time() - step:.0f} s")

    step = time.time()
    square_fill(layout, top, inside, arguments.threads)
    log(f"Metal2 to Metal5 fill in {time.time() - step:.0f} s")

    step = time.time()
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(arguments.out, options)
    log(f"wrote {arguments.out} in {time.time() - step:.0f} s, {time.time() - start:.0f} s in all")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Finishing steps of the chip's GDS")
steps = parser.add_subparsers(dest="step", required=True)

die = steps.add_parser("die", help="sealring.py arguments for the die of a GDS")
die.add_argument("gds")
die.set_defaults(run=print_die)

fill = steps.add_parser("fill", help="seal ring, nofill markers, front-end and Metal1 fill")
fill.add_argument("--gds", required=True)
fill.add_argument("--seal", required=True)
fill.add_argument("--out", required=True)
fill.add_argument("--threads", type=int, default=4)
fill.set_defaults(run=finish)

arguments = parser.parse_args()
arguments.run(arguments)
