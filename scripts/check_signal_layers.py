#!/usr/bin/env python3
# ==============================================================================
# check_signal_layers.py    Signal wiring above the top routing layer
# ==============================================================================
#
# Run with: openroad -no_init -python -exit scripts/check_signal_layers.py
#           --odb DB [--top Metal5]
#
# Every wire and via of a signal or clock net must lie on the top routing
# layer or below. A port pin above it passes only where it is the bond pad of
# a pad cell: the port's net then joins the pad cell's pad pin and the bond
# pad cell, and nothing else.

import argparse
import sys

import odb
from openroad import Design, Tech

arguments = argparse.ArgumentParser()
arguments.add_argument("--odb", required=True)
arguments.add_argument("--top", default="Metal5")
options = arguments.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(options.odb)
block = design.getBlock()
top_level = tech.getDB().getTech().findLayer(options.top).getRoutingLevel()

# ------------------------------------------------------------------------------
# Wires and vias of signal nets
# ------------------------------------------------------------------------------

failures = []
bond_pad_ports = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for special in net.getSWires():
        for box in special.getWires():
            layer = box.getTechLayer() if not box.isVia() else box.getTechVia().getTopLayer() \
                if box.getTechVia() else box.getBlockVia().getTopLayer()
            if layer.getRoutingLevel() > top_level:
                failures.append(f"{net.getName()}: special wire on {layer.getName()}")
                break
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        highest = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layers = [decoder.getLayer()]
            if opcode == odb.dbWireDecoder.TECH_VIA:
                layers.append(decoder.getTechVia().getTopLayer())
            elif opcode == odb.dbWireDecoder.VIA:
                layers.append(decoder.getVia().getTopLayer())
            for layer in layers:
                if layer is not None and layer.getRoutingLevel() > top_level:
                    highest = layer.getName()
        if highest:
            failures.append(f"{net.getName()}: wire on {highest}")

    # Port pins above the top layer
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            high = [box.getTechLayer().getName() for box in pin.getBoxes()
                    if box.getTechLayer().getRoutingLevel() > top_level]
            if not high:
                continue
            masters = sorted(iterm.getInst().getMaster().getName() for iterm in net.getITerms())
            pads = [name for name in masters if name.startswith("sg13g2_IOPad")]
            bonds = [name for name in masters if name.startswith("bondpad")]
            if len(pads) == 1 and len(bonds) == 1 and len(masters) == 2 and wire is None:
                bond_pad_ports += 1
            else:
                failures.append(f"{bterm.getName()}: pin on {high[0]} joins {masters}")

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

for line in sorted(set(failures))[:40]:
    print(f"FAIL {line}")
print(f"signal layers: {len(set(failures))} nets above {options.top}, "
      f"{bond_pad_ports} ports on bond pads")
if failures:
    print("SIGNAL LAYERS FAIL")
    sys.exit(1)
print("SIGNAL LAYERS PASS")
