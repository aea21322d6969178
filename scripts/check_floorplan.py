#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py    Floorplan and scan targets of the placed chip
# ==============================================================================

import argparse
import json
import re
import sys

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILIZATION        = 52.0    # starting utilization, percent of the core
UTILIZATION_SLACK  = 1.5     # the side moves in 30.24 um steps, about 1.4 points
SQUARE_SLACK       = 0.5     # um between width and height
POSITION_SLACK     = 2.0     # um, for the track snap of a placed macro
HALO               = 10.0    # um of keep-out around every macro
CHAIN_COUNT        = 8
CHAIN_SPREAD       = 0.10    # longest chain over the shortest, less one

SYMBOL_BUFFER  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
CHANNEL_MEMORY = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TRACEBACK      = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Regions in core coordinates: name, x0, y0, x1, y1 (None: the core's edge)
MEMORY_ROW_0   = (0.0, 0.0, None, 385.37)
ENGINE_CHANNEL = (0.0, 385.37, None, 625.0)
MEMORY_ROW_1   = (0.0, 625.0, None, 1012.0)
DECODER_BLOCK  = (0.0, 1090.0, None, 1580.0)

PAD_SIDES = {
    "west":  [r"adc_d\d+", "adc_dco"],
    "east":  [r"dac_d\d+", "dac_dci", "conv_clk"],
    "north": ["rst_n", "spi_cs_n", "spi_sck", "spi_mosi", "spi_miso", "irq_n", "afc_out", "core_clk"],
    "south": ["test_mode", "scan_en", r"scan_in\d", r"scan_out\d"],
}


# ------------------------------------------------------------------------------
# Facts from the databases
# ------------------------------------------------------------------------------

def export(arguments):
    import odb

    def load(path):
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        return database.getChip().getBlock()

    block = load(arguments.odb)
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return value / dbu

    def box(rect):
        return [um(rect.xMin()), um(rect.yMin()), um(rect.xMax()), um(rect.yMax())]

    def area(instances):
        return sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in instances)

    facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea())}

    # Starting utilization, from the floorplan's database
    start = load(arguments.start)
    start_core = start.getCoreArea()
    placed = [i for i in start.getInsts() if not i.getMaster().isPad() and not i.getMaster().isCover()]
    facts["start_utilization"] = 100.0 * area(placed) / (um(start_core.dx()) * um(start_core.dy()))

    facts["macros"] = []
    for instance in block.getInsts():
        if not instance.getMaster().isBlock():
            continue
        halo = instance.getHalo()
        facts["macros"].append({
            "name": instance.getName(),
            "master": instance.getMaster().getName(),
            "box": box(instance.getBBox()),
            "orient": instance.getOrient(),
            "status": instance.getPlacementStatus(),
            "halo": box(halo) if halo is not None else None,
        })

    facts["blockages"] = [{"box": box(b.getBBox()), "soft": b.isSoft()}
                          for b in block.getBlockages()]
    facts["regions"] = [{"name": r.getName(), "type": r.getRegionType(),
                         "boxes": [box(b) for b in r.getBoundaries()],
                         "members": len(r.getRegionInsts()) + sum(len(g.getInsts()) for g in r.getGroups())}
                        for r in block.getRegions()]

    facts["pads"] = []
    for instance in block.getInsts():
        if instance.getMaster().isPad() and instance.getName().startswith("u_pad_"):
            facts["pads"].append({"name": instance.getName(), "box": box(instance.getBBox())})

    tech = block.getDataBase().getTech()
    low, high = block.getMinRoutingLayer(), block.getMaxRoutingLayer()
    facts["routing"] = {"min": tech.findRoutingLayer(low).getName() if low > 0 else None,
                        "max": tech.findRoutingLayer(high).getName() if high > 0 else None}

    facts.update(trace_chains(block))
    with open(arguments.facts, "w") as out:
        json.dump(facts, out, indent=1)


def clock_source(net, cache):
    """Functional domain and active edge of a clock net."""
    start = net.getName()
    if start in cache:
        return cache[start]
    inverted = False
    while True:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            raise SystemExit(f"check_floorplan: clock net {net.getName()} has no driver")
        instance = drivers[0].getInst()
        master = instance.getMaster().getName()
        name = instance.getName()
        if master.startswith("sg13g2_inv_"):
            inverted = not inverted
            net = instance.findITerm("A").getNet()
        elif master.startswith("sg13g2_buf_"):
            net = instance.findITerm("A").getNet()
        elif re.match(r"sg13g2_s?lgcp_", master):
            net = instance.findITerm("CLK").getNet()
        elif re.search(r"u_(adc|conv|spi)_clock_mux", name):
            domain = re.search(r"u_(adc|conv|spi)_clock_mux", name).group(1)
            break
        elif name == "u_pad_core_clk":
            domain = "core"
            break
        else:
            raise SystemExit(f"check_floorplan: clock of {start} comes from {name} ({master})")
    cache[start] = (domain, "fall" if inverted else "rise")
    return cache[start]


def trace_chains(block):
    """Follow each chain from its scan_in pad through scan inputs and lockup latches."""
    cache = {}
    scan_flops = [i for i in block.getInsts() if i.getMaster().findMTerm("SCD") is not None]
    chains = []
    reached = set()
    for index in range(CHAIN_COUNT):
        pad = block.findInst(f"u_pad_scan_in{index}")
        net = pad.findITerm("p2c").getNet() if pad else None
        steps = []
        ending = None
        while net is not None:
            onward, outputs = scan_loads(net)
            if outputs:
                ending = outputs[0].getInst().getName()
            if len(onward) != 1:
                break
            instance = onward[0].getInst()
            if instance.getName() in reached:
                break
            reached.add(instance.getName())
            kind = "latch" if onward[0].getMTerm().getName() == "D" else "flop"
            clock_pin = "GATE_N" if kind == "latch" else "CLK"
            domain, edge = clock_source(instance.findITerm(clock_pin).getNet(), cache)
            steps.append({"kind": kind, "domain": domain, "edge": edge,
                          "first_stage": "stage1_q" in instance.getName()})
            net = instance.findITerm("Q").getNet()
        chains.append({"scan_in": f"u_pad_scan_in{index}", "scan_out": ending, "steps": summarize(steps)})

    unchained = [i.getName() for i in scan_flops if i.getName() not in reached]
    return {"scan_flops": len(scan_flops), "unchained": unchained[:20], "unchained_count": len(unchained),
            "chains": chains}


def scan_loads(net):
    """Scan inputs, lockup latches and scan output pads behind a net and the buffers on it."""
    onward, outputs = [], []
    waiting, seen = [net], set()
    while waiting:
        net = waiting.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            instance = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = instance.getMaster().getName()
            if pin == "SCD" or (pin == "D" and instance.getName().startswith("scan_lockup_")):
                onward.append(iterm)
            elif instance.getName().startswith("u_pad_scan_out"):
                outputs.append(iterm)
            elif re.match(r"sg13g2_(buf|inv|dlygate\w*)_\d+$", master):
                output = [i for i in instance.getITerms() if i.isOutputSignal()]
                if output and output[0].getNet() is not None:
                    waiting.append(output[0].getNet())
    return onward, outputs


def summarize(steps):
    """Runs of equal kind, domain and edge, so that a chain fits in a few lines."""
    runs = []
    for step in steps:
        key = [step["kind"], step["domain"], step["edge"]]
        if runs and runs[-1][:3] == key:
            runs[-1][3] += 1
        else:
            runs.append(key + [1])
    ends_on_first_stage = bool(steps) and steps[-1]["first_stage"]
    return {"runs": runs, "ends_on_first_stage": ends_on_first_stage}


# ------------------------------------------------------------------------------
# Settings of the flow
# ------------------------------------------------------------------------------

def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?+]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_pad_order(path):
    text = open(path).read()
    order = {}
    for side in ("west", "east", "north", "south"):
        match = re.search(r"set\s+%s_pads\s*\{([^}]*)\}" % side, text)
        if not match:
            raise SystemExit(f"check_floorplan: {path} has no {side}_pads list")
        order[side] = match.group(1).split()
    return order


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Checks:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, what):
        if condition:
            self.passes += 1
        else:
            self.failures += 1
            print(f"FAIL {what}")


def inside(box, region, core):
    x0, y0, x1, y1 = region
    x1 = core[2] - core[0] if x1 is None else x1
    return (box[0] >= x0 - POSITION_SLACK and box[1] >= y0 - POSITION_SLACK
            and box[2] <= x1 + POSITION_SLACK and box[3] <= y1 + POSITION_SLACK)


def check(facts, settings, pad_order):
    checks = Checks()
    core = facts["core"]
    die = facts["die"]

    # Outline
    utilization = facts["start_utilization"]
    checks.expect(abs(utilization - UTILIZATION) <= UTILIZATION_SLACK,
                  f"starting utilization {utilization:.2f} % is not {UTILIZATION} +- {UTILIZATION_SLACK} %")
    width, height = core[2] - core[0], core[3] - core[1]
    checks.expect(abs(width - height) <= SQUARE_SLACK, f"core {width:.2f} x {height:.2f} um is not square")
    checks.expect(abs((die[2] - die[0]) - (die[3] - die[1])) <= SQUARE_SLACK, "die is not square")

    # Macros, in core coordinates
    def local(box):
        return [box[0] - core[0], box[1] - core[1], box[2] - core[0], box[3] - core[1]]

    macros = facts["macros"]
    for macro in macros:
        halo = macro["halo"]
        checks.expect(halo is not None and min(halo) >= HALO - 1e-3,
                      f"macro {macro['name']} has a halo of {halo}, not {HALO} um")
        checks.expect(macro["status"] in ("FIRM", "LOCKED"), f"macro {macro['name']} is {macro['status']}")

    banks = {}
    for macro in macros:
        match = re.search(r"u_buffer(\d)_bank(\d)", macro["name"])
        if macro["master"] == SYMBOL_BUFFER and match:
            banks[(int(match.group(1)), int(match.group(2)))] = macro
    checks.expect(len(banks) == 6, f"found {len(banks)} of the 6 symbol buffer banks")
    for (buffer, bank), macro in banks.items():
        box = local(macro["box"])
        if bank == 0:
            checks.expect(macro["orient"] == "MX", f"buffer {buffer} bank 0 is {macro['orient']}, not MX")
            checks.expect(inside(box, MEMORY_ROW_0, core) and box[1] <= POSITION_SLACK,
                          f"buffer {buffer} bank 0 is not flush in memory row 0")
        else:
            checks.expect(macro["orient"] == "R0", f"buffer {buffer} bank 1 is {macro['orient']}, not R0")
            checks.expect(inside(box, MEMORY_ROW_1, core), f"buffer {buffer} bank 1 is not in memory row 1")
            below = banks.get((buffer, 0))
            checks.expect(below is not None and abs(below["box"][0] - macro["box"][0]) <= POSITION_SLACK,
                          f"buffer {buffer} bank 1 is not directly above bank 0")

    traceback = sorted((m for m in macros if m["master"] == TRACEBACK), key=lambda m: m["box"][1])
    checks.expect(len(traceback) == 2, f"found {len(traceback)} of the 2 traceback macros")
    if len(traceback) == 2:
        lower, upper = traceback
        checks.expect(lower["orient"] == "MX" and upper["orient"] == "R0",
                      f"traceback macros are {lower['orient']} and {upper['orient']}, not MX and R0")
        for macro in traceback:
            checks.expect(inside(local(macro["box"]), DECODER_BLOCK, core),
                          f"traceback macro {macro['name']} is outside the decoder block")
        west = banks.get((0, 1))
        checks.expect(west is not None and lower["box"][2] + HALO <= west["box"][2] + POSITION_SLACK,
                      "the decoder block closes the mouth of the channel between buffers 0 and 1")
        checks.expect(abs(lower["box"][0] - upper["box"][0]) <= POSITION_SLACK,
                      "traceback macros are not face to face")
        between = [lower["box"][0], lower["box"][3], lower["box"][2], upper["box"][1]]
        fences = [r for r in facts["regions"] if r["type"] == "EXCLUSIVE" and r["members"] > 0
                  and any(b[1] >= between[1] - 1e-3 and b[3] <= between[3] + 1e-3 for b in r["boxes"])]
        checks.expect(len(fences) == 1, "no fence holds the ACS array between the traceback macros")

    channel = [m for m in macros if m["master"] == CHANNEL_MEMORY]
    checks.expect(len(channel) == 1, f"found {len(channel)} channel memories")
    for macro in channel:
        box = local(macro["box"])
        checks.expect(macro["orient"] == "MX", f"channel memory is {macro['orient']}, not MX")
        east = banks.get((2, 1))
        checks.expect(abs(box[1] - DECODER_BLOCK[1]) <= 5.0 and box[2] <= width,
                      "channel memory is not at y 1,090 inside the core")
        checks.expect(east is not None and macro["box"][0] - HALO >= east["box"][0] - POSITION_SLACK,
                      "the channel memory closes the mouth of the channel between buffers 1 and 2")

    # Keep-outs over the channels between banks
    soft = [b["box"] for b in facts["blockages"] if b["soft"]]
    for bank in range(2):
        for buffer in range(2):
            left, right = banks.get((buffer, bank)), banks.get((buffer + 1, bank))
            if left and right:
                gap = [left["box"][2], left["box"][1], right["box"][0], left["box"][3]]
                covered = any(s[0] <= gap[0] + 1 and s[2] >= gap[2] - 1 and s[1] <= gap[1] + 1
                              and s[3] >= gap[3] - 1 for s in soft)
                checks.expect(covered, f"no soft blockage between buffers {buffer} and {buffer + 1}, bank {bank}")

    # Pads: side, order and the flow's own list
    placed = {"west": [], "east": [], "north": [], "south": []}
    for pad in facts["pads"]:
        x0, y0, x1, y1 = pad["box"]
        if x1 <= core[0]:
            placed["west"].append((y0, pad["name"]))
        elif x0 >= core[2]:
            placed["east"].append((y0, pad["name"]))
        elif y0 >= core[3]:
            placed["north"].append((x0, pad["name"]))
        else:
            placed["south"].append((x0, pad["name"]))
    for side, expected in pad_order.items():
        found = [name for _, name in sorted(placed[side])]
        checks.expect(found == expected, f"{side} pads differ from flow/pad_ring.tcl: {first_difference(found, expected)}")
        for name in found:
            port = name[len("u_pad_"):]
            if re.match(r"(io)?v(dd|ss)_[nesw][01]$", port):
                checks.expect(port[-2] == side[0], f"supply pad {name} is on the {side} side")
                continue
            checks.expect(any(re.fullmatch(pattern, port) for pattern in PAD_SIDES[side]),
                          f"pad {name} is on the {side} side")
    for side in ("west", "east"):
        names = [name for _, name in sorted(placed[side])]
        supplies = [i for i, name in enumerate(names) if re.search(r"v(dd|ss)_", name)]
        lanes = [i for i, name in enumerate(names) if not re.search(r"v(dd|ss)_", name)]
        checks.expect(supplies and lanes and max(supplies) < min(lanes),
                      f"{side} supply pads are not all south of the lanes")
    north = [name for _, name in sorted(placed["north"])]
    checks.expect(north and north[-1] == "u_pad_core_clk", "core_clk is not at the east end of the north side")

    # Routing layers
    checks.expect(settings.get("MIN_ROUTING_LAYER") == "Metal2" and settings.get("MAX_ROUTING_LAYER") == "Metal5",
                  "the flow does not route signals on Metal2 to Metal5")
    routing = facts["routing"]
    checks.expect(routing["max"] in (None, "Metal5"), f"the database routes signals up to {routing['max']}")

    # Scan chains
    chains = facts["chains"]
    complete = [c for c in chains if c["scan_out"] == c["scan_in"].replace("scan_in", "scan_out")]
    checks.expect(len(complete) == CHAIN_COUNT, f"{len(complete)} of {CHAIN_COUNT} chains reach their scan output")
    checks.expect(facts["unchained_count"] == 0, f"{facts['unchained_count']} scan registers are in no chain")
    lengths = [sum(run[3] for run in c["steps"]["runs"] if run[0] == "flop") for c in chains]
    if lengths and min(lengths) > 0:
        checks.expect(max(lengths) / min(lengths) - 1 <= CHAIN_SPREAD, f"chains are unbalanced: {lengths}")
    for index, chain in enumerate(chains):
        runs = [run for run in chain["steps"]["runs"]]
        checks.expect(not chain["steps"]["ends_on_first_stage"], f"chain {index} ends on a synchroniser's first stage")
        flops = [run for run in runs if run[0] == "flop"]
        edges = [run[2] for run in flops]
        checks.expect(edges == sorted(edges, key=lambda edge: edge != "fall"),
                      f"chain {index} has a falling-edge register after a rising-edge one")
        for previous, current in zip(runs, runs[1:]):
            if previous[0] == current[0] == "flop" and previous[1] != current[1] and previous[2] == current[2]:
                checks.expect(False, f"chain {index} changes from {previous[1]} to {current[1]} without a lockup latch")
        domains = {run[1] for run in flops}
        if index == CHAIN_COUNT - 1:
            checks.expect(domains >= {"adc", "conv", "spi"}, f"chain 7 holds {sorted(domains)}")
        else:
            checks.expect(domains <= {"core"}, f"chain {index} holds {sorted(domains)}")

    print(f"Floorplan targets met: {checks.passes}, missed: {checks.failures}")
    return checks.failures == 0


def first_difference(found, expected):
    for index, (a, b) in enumerate(zip(found, expected)):
        if a != b:
            return f"position {index} holds {a}, not {b}"
    return f"{len(found)} pads, not {len(expected)}"


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="check_floorplan.py")
    parser.add_argument("--odb", help="placed database, read under OpenROAD")
    parser.add_argument("--start", help="floorplan database, for the starting utilization")
    parser.add_argument("--facts", required=True, help="facts file, written with --odb and read without")
    parser.add_argument("--config", help="the flow's config.mk")
    parser.add_argument("--pads", help="the flow's pad ring script")
    arguments = parser.parse_args(sys.argv[1:])

    if arguments.odb:
        export(arguments)
        return 0
    facts = json.load(open(arguments.facts))
    ok = check(facts, read_config(arguments.config), read_pad_order(arguments.pads))
    return 0 if ok else 1


sys.exit(main())
