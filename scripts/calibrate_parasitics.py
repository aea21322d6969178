#!/usr/bin/env python3
# ==============================================================================
# calibrate_parasitics.py    Wire estimates and extraction against sign-off
# ==============================================================================

import argparse
import math
import os
import random
import re
import sys

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
LENGTH_BINS = [5, 20, 50, 100, 200, 500, 1e9]
PER_BIN = 150
DOMINANT = 0.8


# ------------------------------------------------------------------------------
# Routed wire per net and layer
# ------------------------------------------------------------------------------

def dump_wires(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    decoder = odb.dbWireDecoder

    with open(out_path, "w") as out:
        out.write("net\ttype\tpins\tvias\t" + "\t".join(LAYERS) + "\n")
        for net in block.getNets():
            wire = net.getWire()
            if wire is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            lengths = dict.fromkeys(LAYERS, 0)
            vias = 0
            previous = None
            layer = None
            walk = decoder()
            walk.begin(wire)
            while True:
                step = walk.next()
                if step == decoder.END_DECODE:
                    break
                if step in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
                    previous = None
                elif step in (decoder.POINT, decoder.POINT_EXT):
                    point = walk.getPoint()
                    name = walk.getLayer().getName()
                    if previous is not None and name == layer and name in lengths:
                        lengths[name] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    previous = (point[0], point[1])
                    layer = name
                elif step in (decoder.VIA, decoder.TECH_VIA):
                    vias += 1
                    layer = walk.getLayer().getName()
            pins = len(net.getITerms()) + len(net.getBTerms())
            out.write("%s\t%s\t%d\t%d\t%s\n" % (
                net.getName(), net.getSigType(), pins, vias,
                "\t".join("%.3f" % (lengths[name] / dbu) for name in LAYERS)))


# ------------------------------------------------------------------------------
# SPEF totals
# ------------------------------------------------------------------------------

UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def plain(name):
    return name.replace("\\", "")


def elmore(driver, sinks, edges, caps):
    """Worst Elmore delay (ps) from the driver to a sink, over wire capacitance alone."""
    neighbours = {}
    for first, second, ohms in edges:
        neighbours.setdefault(first, []).append((second, ohms))
        neighbours.setdefault(second, []).append((first, ohms))
    if driver not in neighbours:
        return 0.0
    parent = {driver: (None, 0.0)}
    order = [driver]
    for node in order:
        for other, ohms in neighbours[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    downstream = {node: caps.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {driver: 0.0}
    for node in order[1:]:
        above, ohms = parent[node]
        delay[node] = delay[above] + ohms * downstream[node]
    return max((delay.get(sink, 0.0) for sink in sinks), default=0.0) * 1e-3


def read_spef(path, wanted, detailed=()):
    """Total capacitance (fF), summed resistance (ohm), pin count and, for
    the detailed nets, the worst Elmore delay (ps) of each net."""
    names = {}
    totals = {}
    cap_unit = 1e3
    res_unit = 1.0
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * UNITS[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                net = plain(names.get(key, key))
                if net in wanted:
                    totals[net] = [float(cap) * cap_unit, 0.0, 0, None]
                    graph = {"driver": None, "sinks": [], "edges": [], "caps": {}} \
                        if net in detailed else None
                else:
                    net = None
                section = "net"
            elif net is None:
                if section == "map":
                    fields = line.split()
                    if len(fields) >= 2 and fields[0][1:].isdigit():
                        names[fields[0]] = fields[1]
                continue
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                if graph is not None:
                    totals[net][3] = elmore(graph["driver"], graph["sinks"], graph["edges"], graph["caps"])
                net = None
                section = None
            elif section == "conn" and line[:2] in ("*I", "*P"):
                totals[net][2] += 1
                if graph is not None:
                    fields = line.split()
                    drives = (fields[0] == "*I") == (fields[2] == "O")
                    if drives and graph["driver"] is None:
                        graph["driver"] = fields[1]
                    else:
                        graph["sinks"].append(fields[1])
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    ohms = float(fields[3]) * res_unit
                    totals[net][1] += ohms
                    if graph is not None:
                        graph["edges"].append((fields[1], fields[2], ohms))
            elif section == "cap" and graph is not None:
                fields = line.split()
                if len(fields) >= 3:
                    caps = graph["caps"]
                    caps[fields[1]] = caps.get(fields[1], 0.0) + float(fields[-1]) * cap_unit
    return totals


# ------------------------------------------------------------------------------
# Sample
# ------------------------------------------------------------------------------

def read_wires(path):
    nets = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            lengths = {name: float(fields[name]) for name in LAYERS}
            nets[plain(fields["net"])] = {
                "type": fields["type"], "pins": int(fields["pins"]),
                "vias": int(fields["vias"]), "lengths": lengths,
                "length": sum(lengths.values())}
    return nets


def length_bin(length):
    for index in range(len(LENGTH_BINS) - 1):
        if LENGTH_BINS[index] <= length < LENGTH_BINS[index + 1]:
            return index
    return None


def draw_sample(nets, seed):
    """Nets by class: per layer those with most of their wire on it, drawn
    per length bin, then every clock net and every signal net."""
    groups = {}
    classes = {"signal": [], "clock": []}
    for name, net in nets.items():
        if net["length"] <= 0 or net["pins"] < 2:
            continue
        if net["type"] == "CLOCK":
            classes["clock"].append(name)
            continue
        classes["signal"].append(name)
        layer = max(LAYERS, key=lambda one: net["lengths"][one])
        bin_index = length_bin(net["length"])
        if net["lengths"][layer] >= DOMINANT * net["length"] and bin_index is not None:
            groups.setdefault((layer, bin_index), []).append(name)
    generator = random.Random(seed)
    for layer, bin_index in sorted(groups):
        names = sorted(groups[(layer, bin_index)])
        if len(names) > PER_BIN:
            names = generator.sample(names, PER_BIN)
        classes.setdefault(layer, []).extend(names)
    return classes


# ------------------------------------------------------------------------------
# Wire settings of a run-time RC script
# ------------------------------------------------------------------------------

def read_settings(path):
    """Slow-corner resistance (kohm/um) and capacitance (pF/um) per layer and wire class."""
    text = open(path).read()
    settings = {}
    for layer, res, cap in re.findall(
            r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text):
        settings[layer] = (float(res), float(cap))
    for kind, res, cap in re.findall(
            r"set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text):
        settings[kind] = (float(res), float(cap))
    for block in ("layers", "wires"):
        found = re.search(r"^set %s \{(.*?)^\}" % block, text, re.S | re.M)
        if found:
            for line in found.group(1).splitlines():
                fields = line.split()
                if len(fields) == 3:
                    settings[fields[0]] = (float(fields[1]), float(fields[2]))
    return settings


# ------------------------------------------------------------------------------
# Fit and table
# ------------------------------------------------------------------------------

def ratio(names, nets, reference, estimate, column):
    """Aggregate ratio of reference to estimate, the rms of log(ratio) after
    it, and the count. Resistance and delay are judged on nets of 100 um
    and more."""
    pairs = []
    for name in names:
        if name not in reference or name not in estimate:
            continue
        if reference[name][2] != estimate[name][2]:
            continue
        if column != 0 and nets[name]["length"] < 100:
            continue
        if (reference[name][column] or 0) > 0 and (estimate[name][column] or 0) > 0:
            pairs.append((reference[name][column], estimate[name][column]))
    if not pairs:
        return None, None, 0
    total = sum(ref for ref, _ in pairs) / sum(est for _, est in pairs)
    logs = [math.log(ref / est / total) for ref, est in pairs]
    spread = math.sqrt(sum(value * value for value in logs) / len(logs))
    return total, spread, len(pairs)


def fit(args):
    nets = read_wires(args.wires)
    classes = draw_sample(nets, args.seed)
    wanted = set().union(*classes.values())
    sources = [("signoff", args.signoff), ("extracted", args.extracted)]
    sources += [tuple(item.split("=", 1)) for item in args.estimate]
    spefs = {label: read_spef(path, wanted, wanted) for label, path in sources}
    settings = read_settings(args.rc) if args.rc else {}
    order = LAYERS + ["clock", "signal"]

    lines = ["# read from %s" % ", ".join(os.path.basename(path) for _, path in sources + [("wires", args.wires)]),
             "# sign-off (slow corner) over the flow: aggregate ratio, rms of log(ratio)"
             " per net about it, and nets; R and delay on nets of 100 um and more",
             "%-7s %-15s %6s %6s %6s %6s %6s %6s %6s %6s %6s" % (
                 "class", "source", "C", "spread", "nets", "R", "spread", "nets",
                 "delay", "spread", "nets")]
    fitted = {}
    for group in order:
        for label, _ in sources[1:]:
            found = [ratio(classes[group], nets, spefs["signoff"], spefs[label], column)
                     for column in (0, 1, 3)]
            fitted[(group, label)] = (found[0][0], found[2][0])
            cells = []
            for total, spread, count in found:
                if total is None:
                    cells.append("%6s %6s %6d" % ("-", "-", count))
                else:
                    cells.append("%6.3f %6.3f %6d" % (total, spread, count))
            lines.append("%-7s %-15s %s" % (group, label, " ".join(cells)))

    lines += ["", "# sign-off per routed um: C over the class, R over nets of 100 um"
              " and more, less %.0f ohm a via" % args.via_ohms,
              "%-7s %6s %11s %10s %10s" % ("class", "nets", "length_um", "fF_per_um", "ohm_per_um")]
    for group in order:
        names = [name for name in classes[group] if name in spefs["signoff"]]
        length = sum(nets[name]["length"] for name in names)
        long_names = [name for name in names if nets[name]["length"] >= 100]
        long_length = sum(nets[name]["length"] for name in long_names)
        cap = sum(spefs["signoff"][name][0] for name in names)
        res = sum(spefs["signoff"][name][1] - args.via_ohms * nets[name]["vias"] for name in long_names)
        lines.append("%-7s %6d %11.0f %10.4f %10.4f" % (
            group, len(names), length, cap / length, res / long_length if long_length else 0.0))

    # Layers follow the global-route estimate, wire classes the placement one
    if settings:
        lines += ["", "# settings read from the RC script and the values that match sign-off,"
                  " slow corner, ohm/um and fF/um",
                  "%-7s %-15s %9s %9s %9s %9s" % ("setting", "from", "R_now", "C_now", "R_fit", "C_fit")]
        for setting, label, group in [(layer, "global_routing", layer) for layer in LAYERS] + \
                [("signal", "placement", "signal"), ("clock", "placement", "clock")]:
            if setting not in settings or (group, label) not in fitted:
                continue
            res_now, cap_now = settings[setting]
            cap_ratio, delay_ratio = fitted[(group, label)]
            # Delay scales with both, so resistance takes what capacitance leaves
            res_ratio = delay_ratio / cap_ratio if cap_ratio and delay_ratio else 1.0
            lines.append("%-7s %-15s %9.4f %9.4f %9.4f %9.4f" % (
                setting, label, res_now * 1e3, cap_now * 1e3,
                res_now * 1e3 * res_ratio, cap_now * 1e3 * (cap_ratio or 1.0)))

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    wires = commands.add_parser("wires", help="routed length per layer (under openroad -python)")
    wires.add_argument("--odb", required=True)
    wires.add_argument("--out", required=True)

    table = commands.add_parser("table", help="ratios of sign-off to the flow's parasitics")
    table.add_argument("--wires", required=True)
    table.add_argument("--signoff", required=True, help="sign-off SPEF of the slow corner")
    table.add_argument("--extracted", required=True, help="the flow's own SPEF")
    table.add_argument("--estimate", action="append", default=[], metavar="LABEL=SPEF")
    table.add_argument("--rc", help="the RC script that the estimates read")
    table.add_argument("--via-ohms", type=float, default=20.0)
    table.add_argument("--seed", type=int, default=1)
    table.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "wires":
        dump_wires(args.odb, args.out)
    else:
        fit(args)


if __name__ == "__main__":
    sys.exit(main())
