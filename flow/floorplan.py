# ==============================================================================
# floorplan.py    Core outline, macro placement and placement regions
# ==============================================================================

import argparse
import math
import re
import sys

import odb

# ------------------------------------------------------------------------------
# Plan dimensions in um, core coordinates from the south-west corner
# ------------------------------------------------------------------------------

MACRO_GAP          = 60.0     # between neighbouring buffer banks
ENGINE_CHANNEL_TOP = 625.0    # memory row 1 starts here
DECODER_BOTTOM     = 1090.0   # decoder block and channel memory
DECODER_TOP        = 1580.0   # north band starts here
HALO               = 10.0     # keep-out around every macro
FENCE_DENSITY      = 0.40     # cell area over fence area

SYMBOL_BUFFER  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
CHANNEL_MEMORY = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TRACEBACK      = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Fenced modules: region name and a pattern on the instance path. Synthesis
# keeps some module boundaries and flattens others, so paths are compared
# with every separator written as a slash. The traceback wrappers' ties and
# buffers join the ACS fence, as do the traceback read registers, because
# their macros' pins face into it. Kept out, they were placed beyond the
# macros, and every such net crossed a macro where no vertical track is free.
FENCES = [
    ("acs_fence", r"^u_core/u_regenerator/(\w+/)*(u_acs_array/|u_traceback[01]/|u_traceback/read_data)"),
]


# ------------------------------------------------------------------------------
# Database helpers
# ------------------------------------------------------------------------------

def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def to_dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def snap_up(value, pitch):
    return math.ceil(value / pitch - 1e-9) * pitch


def snap_down(value, pitch):
    return math.floor(value / pitch + 1e-9) * pitch


def master_area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def find_master(database, name):
    for library in database.getLibs():
        master = library.findMaster(name)
        if master is not None:
            return master
    return None


def core_site(block):
    rows = block.getRows()
    if rows:
        site = rows[0].getSite()
    else:
        site = None
        for library in block.getDataBase().getLibs():
            for candidate in library.getSites():
                if candidate.getName() == "CoreSite":
                    site = candidate
    if site is None:
        sys.exit("floorplan: no CoreSite in the database")
    return microns(block, site.getWidth()), microns(block, site.getHeight())


# ------------------------------------------------------------------------------
# Outline from the synthesized netlist
# ------------------------------------------------------------------------------

def outline(arguments):
    database, block = load(arguments.odb)

    # Area after floorplan: ABC buffers are removed and every flip-flop
    # becomes its scan twin, so count both changes up front.
    cell_area = 0.0
    scan_area = 0.0
    macro_area = 0.0
    flops = 0
    buffers = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isPad() or master.isCover():
            continue
        if master.isBlock():
            macro_area += master_area(block, master)
            continue
        name = master.getName()
        if re.match(r"sg13g2_buf_\d+$", name):
            buffers += 1
            continue
        cell_area += master_area(block, master)
        match = re.match(r"sg13g2_(df\w+)$", name)
        if match:
            twin = find_master(database, "sg13g2_s" + match.group(1))
            if twin is not None:
                flops += 1
                scan_area += master_area(block, twin) - master_area(block, master)

    # The side is a whole number of sites and of rows, and the die a whole
    # number of microns, so that every pad ring gap takes whole fillers.
    site_width, row_height = core_site(block)
    dbu = block.getDbUnitsPerMicron()
    step = math.lcm(round(site_width * dbu), round(row_height * dbu)) / dbu
    placed_area = cell_area + scan_area + macro_area
    if arguments.core_side:
        side = arguments.core_side
    else:
        side = round(math.sqrt(placed_area / arguments.utilization) / step) * step
    ring = arguments.pad_length + arguments.bondpad + arguments.sealring + arguments.core_ring
    core_x = snap_up(ring, site_width)
    core_y = snap_up(ring, row_height)
    die = math.ceil(side + 2 * max(core_x, core_y))

    with open(arguments.out, "w") as out:
        out.write("# " + "=" * 78 + "\n")
        out.write("# outline.mk    Die and core written by flow/floorplan.py\n")
        out.write("# " + "=" * 78 + "\n\n")
        out.write(f"# cells          {cell_area / 1e6:9.4f} mm2 without {buffers} buffers\n")
        out.write(f"# scan twins     {scan_area / 1e6:9.4f} mm2 for {flops} flip-flops\n")
        out.write(f"# macros         {macro_area / 1e6:9.4f} mm2\n")
        out.write(f"# utilization    {placed_area / side ** 2 * 100:9.2f} %\n")
        out.write(f"# core side      {side:9.2f} um\n\n")
        out.write(f"export CORE_AREA = {core_x:.2f} {core_y:.2f} {core_x + side:.2f} {core_y + side:.2f}\n")
        out.write(f"export DIE_AREA  = 0 0 {die} {die}\n")
    print(f"floorplan: core {side:.2f} um square, die {die} um, "
          f"utilization {placed_area / side ** 2 * 100:.2f} %")


# ------------------------------------------------------------------------------
# Macros, halos, channel blockages and fences
# ------------------------------------------------------------------------------

def find_macros(block):
    buffers = {}
    channel = []
    traceback = []
    for instance in block.getInsts():
        master = instance.getMaster().getName()
        name = instance.getName()
        if master == SYMBOL_BUFFER:
            match = re.search(r"u_buffer(\d)_bank(\d)", name)
            if not match:
                sys.exit(f"floorplan: symbol buffer macro {name} has no buffer and bank")
            buffers[(int(match.group(1)), int(match.group(2)))] = instance
        elif master == CHANNEL_MEMORY and "u_demodulator" in name:
            channel.append(instance)
        elif master == TRACEBACK and "u_regenerator" in name:
            traceback.append(instance)

    expected = {(buffer, bank) for buffer in range(3) for bank in range(2)}
    if set(buffers) != expected:
        sys.exit(f"floorplan: found symbol buffer banks {sorted(buffers)}")
    if len(channel) != 1 or len(traceback) != 2:
        sys.exit(f"floorplan: found {len(channel)} channel and {len(traceback)} traceback macros")
    traceback.sort(key=lambda instance: instance.getName())
    return buffers, channel[0], traceback


def macro_size(block, instance):
    master = instance.getMaster()
    return microns(block, master.getWidth()), microns(block, master.getHeight())


def place(arguments):
    database, block = load(arguments.odb)
    core = block.getCoreArea()
    core_x = microns(block, core.xMin())
    core_y = microns(block, core.yMin())
    core_width = microns(block, core.dx())
    site_width, row_height = core_site(block)

    buffers, channel, traceback = find_macros(block)
    width, height = macro_size(block, buffers[(0, 0)])
    row_width = 3 * width + 2 * MACRO_GAP
    if row_width + 2 * HALO > core_width:
        sys.exit(f"floorplan: a memory row needs {row_width:.1f} um, the core has {core_width:.1f}")

    placements = []
    blockages = []

    # Memory rows, bank 0 pins north and bank 1 pins south
    row_x = snap_down((core_width - row_width) / 2, site_width)
    row_y = {0: 0.0, 1: snap_up(ENGINE_CHANNEL_TOP, row_height)}
    orientation = {0: "MX", 1: "R0"}
    bank_x = [snap_down(row_x + buffer * (width + MACRO_GAP), site_width) for buffer in range(3)]
    for (buffer, bank), instance in sorted(buffers.items()):
        placements.append((instance, bank_x[buffer], row_y[bank], orientation[bank]))

    # Soft blockages keep logic out of the channels between banks. Above
    # memory row 1 they run on to the decoder block, to keep the mouths open.
    mouth_top = snap_up(DECODER_BOTTOM, row_height)
    for bank in range(2):
        for buffer in range(2):
            top = mouth_top if bank == 1 else row_y[bank] + height
            blockages.append((bank_x[buffer] + width, row_y[bank], bank_x[buffer + 1], top))

    # Decoder block, traceback macros face to face around the ACS array. The
    # lower macro and its halo end west of the first channel's mouth, so that
    # nets coming up that channel go on north without turning.
    trace_width, trace_height = macro_size(block, traceback[0])
    decoder_x = snap_down(bank_x[0] + width - HALO - trace_width, site_width)
    if decoder_x < HALO:
        sys.exit(f"floorplan: the decoder block needs {trace_width + 2 * HALO:.1f} um west of the first channel")
    lower_y = snap_up(DECODER_BOTTOM, row_height)
    upper_y = snap_down(DECODER_TOP - trace_height, row_height)
    placements.append((traceback[0], decoder_x, lower_y, "MX"))
    placements.append((traceback[1], decoder_x, upper_y, "R0"))

    # Channel memory near the east edge, pins facing the demodulator above.
    # Its halo starts east of the second channel's mouth, for the same reason.
    channel_width, _ = macro_size(block, channel)
    channel_x = snap_up(bank_x[2] + HALO, site_width)
    if channel_x + channel_width + HALO > core_width:
        sys.exit(f"floorplan: the channel memory needs {channel_width + 2 * HALO:.1f} um east of the second channel")
    placements.append((channel, channel_x, lower_y, "MX"))

    # ACS array between the traceback macros. The fence runs the macros'
    # length and on to the east as far as its density needs.
    fences = []
    fence_bottom = snap_up(lower_y + trace_height + HALO, row_height)
    fence_top = snap_down(upper_y - HALO, row_height)
    for name, pattern in FENCES:
        members = [instance for instance in block.getInsts()
                   if not instance.getMaster().isBlock()
                   and re.match(pattern, instance.getName().replace(".", "/"))]
        if not members:
            sys.exit(f"floorplan: no instance matches {pattern} for {name}")
        area = sum(master_area(block, instance.getMaster()) for instance in members)
        length = max(trace_width, area / FENCE_DENSITY / (fence_top - fence_bottom))
        length = snap_up(length, site_width)
        if decoder_x + length > channel_x - HALO:
            sys.exit(f"floorplan: {name} needs {length:.1f} um and runs into the channel memory")
        box = (decoder_x, fence_bottom, decoder_x + length, fence_top)
        print(f"floorplan: {name} holds {len(members)} instances in {length:.1f} x "
              f"{fence_top - fence_bottom:.1f} um, density {area / (length * (fence_top - fence_bottom)) * 100:.1f} %")
        fences.append((name, box, [instance.getName() for instance in members]))

    with open(arguments.out, "w") as out:
        out.write("# " + "=" * 78 + "\n")
        out.write("# macro_placement.tcl    Written by flow/floorplan.py\n")
        out.write("# " + "=" * 78 + "\n\n")

        out.write("# Macros\n")
        for instance, x, y, orient in placements:
            out.write(f"place_macro -macro_name {{{instance.getName()}}} "
                      f"-location {{{core_x + x:.2f} {core_y + y:.2f}}} -orientation {orient}\n")
        out.write("\n# Keep-outs around the macros\n")
        out.write("set block [ord::get_db_block]\n")
        halo = to_dbu(block, HALO)
        for instance, _, _, _ in placements:
            out.write(f"odb::dbBox_create [$block findInst {{{instance.getName()}}}] "
                      f"{halo} {halo} {halo} {halo}\n")
        out.write("\n# Channels between buffer banks\n")
        for x0, y0, x1, y1 in blockages:
            out.write(f"create_blockage -soft -region {{{core_x + x0:.2f} {core_y + y0:.2f} "
                      f"{core_x + x1:.2f} {core_y + y1:.2f}}}\n")

        for name, (x0, y0, x1, y1), members in fences:
            out.write(f"\n# Fence {name}, {len(members)} instances\n")
            out.write(f"set region [odb::dbRegion_create $block {name}]\n")
            out.write("$region setRegionType EXCLUSIVE\n")
            out.write(f"odb::dbBox_create $region {to_dbu(block, core_x + x0)} {to_dbu(block, core_y + y0)} "
                      f"{to_dbu(block, core_x + x1)} {to_dbu(block, core_y + y1)}\n")
            out.write(f"set group [odb::dbGroup_create $region {name}]\n")
            out.write("foreach name {\n")
            for member in members:
                out.write(f"    {{{member}}}\n")
            out.write("} {\n    $group addInst [$block findInst $name]\n}\n")

    # Later steps add their new buffers to the fences by the same patterns
    with open(arguments.fences, "w") as out:
        out.write("# " + "=" * 78 + "\n")
        out.write("# fences.tcl    Written by flow/floorplan.py\n")
        out.write("# " + "=" * 78 + "\n\n")
        out.write("set fence_patterns {\n")
        for name, pattern in FENCES:
            out.write(f"    {name} {{{pattern}}}\n")
        out.write("}\n")
    print(f"floorplan: {len(placements)} macros, {len(blockages)} channel blockages, {len(fences)} fences")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="floorplan.py")
    commands = parser.add_subparsers(dest="command", required=True)

    size = commands.add_parser("outline", help="derive die and core from the synthesized netlist")
    size.add_argument("--odb", required=True)
    size.add_argument("--out", required=True)
    size.add_argument("--utilization", type=float, default=0.52)
    size.add_argument("--core-side", type=float, default=0.0)
    size.add_argument("--pad-length", type=float, default=180.0)
    size.add_argument("--bondpad", type=float, default=70.0)
    size.add_argument("--sealring", type=float, default=70.0)
    size.add_argument("--core-ring", type=float, default=35.0)

    macros = commands.add_parser("place", help="write the macro placement script")
    macros.add_argument("--odb", required=True)
    macros.add_argument("--out", required=True)
    macros.add_argument("--fences", required=True)

    arguments = parser.parse_args(sys.argv[1:])
    if arguments.command == "outline":
        outline(arguments)
    else:
        place(arguments)


main()
