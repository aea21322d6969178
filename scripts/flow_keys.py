#!/usr/bin/env python3
# ==============================================================================
# flow_keys.py    Content keys of the flow stages
# ==============================================================================
#
# Run with: python3 scripts/flow_keys.py check|record STAGE|show
#           --work build/flow [--setting NAME=VALUE ...]

import argparse
import glob
import hashlib
import os
import shutil
import subprocess
import sys

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# A stage's key covers the previous stage's key, the files that the stage
# reads from the checkout, the tool versions and the settings passed to make.
# The recipes in flow.mk, finish_gds.mk and the flow's own scripts are not
# read: a change to a stage's recipe raises its revision here.
STAGES = [
    ("synth", 1, ["rtl/*.sv", "flow/config.mk", "flow/richmond_chip_flow.sdc"],
     ["1_*"]),
    ("floorplan", 1, ["flow/floorplan.py", "flow/pad_ring.tcl", "flow/scan_replace.tcl",
                      "flow/macro_place.tcl", "flow/tapcell.tcl", "flow/pdn.tcl",
                      "flow/set_rc.tcl", "flow/make_tracks.tcl"],
     ["2_*"]),
    ("place", 1, ["flow/scan_stitch.tcl", "flow/fence_buffers.tcl", "flow/place_repair_pre.tcl",
                  "flow/fence_repair.tcl"],
     ["3_*"]),
    ("cts", 1, ["flow/read_registers.tcl", "flow/clock_tree_pre.tcl", "flow/clock_tree_post.tcl",
                "flow/clock_trunk.tcl",
                "flow/shift_hold.tcl", "flow/dac_lanes.tcl", "flow/richmond_chip_func.sdc",
                "flow/richmond_chip_shift.sdc"],
     ["4_*"]),
    ("grt", 1, ["flow/global_route_pre.tcl", "flow/global_route_post.tcl", "flow/clock_sink_buffers.tcl"],
     ["5_1_*"]),
    ("route", 1, [],
     ["5_2_*", "5_3_*", "5_route.*"]),
    ("eco", 2, ["flow/eco_extract.tcl", "flow/eco.tcl", "flow/eco_snapshot.tcl",
                "flow/eco_legalize.tcl", "flow/eco_electrical.tcl", "flow/eco_route.tcl"],
     ["5_4_*", "5_5_*", "5_6_*", "5_7_*"]),
    ("eco3", 2, ["flow/eco_extract.tcl", "flow/eco.tcl", "flow/eco_snapshot.tcl",
                 "flow/eco_legalize.tcl", "flow/eco_electrical.tcl", "flow/eco_route.tcl"],
     ["5_8_*", "5_9_*"]),
    ("final", 1, [],
     ["6_*"]),
    ("gds", 1, ["scripts/finish_gds.py"],
     []),
    ("density", 1, [],
     []),
]

NAMES = [stage[0] for stage in STAGES]

arguments = argparse.ArgumentParser()
arguments.add_argument("action", choices=["check", "record", "show"])
arguments.add_argument("stage", nargs="?", choices=NAMES)
arguments.add_argument("--work", required=True)
arguments.add_argument("--setting", action="append", default=[])
options = arguments.parse_args()

project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
keys_dir = os.path.join(options.work, "keys")
results = os.path.join(options.work, "results", "ihp-sg13g2", "richmond_chip", "base")
gds_dir = os.path.join(options.work, "gds")

# ------------------------------------------------------------------------------
# Keys
# ------------------------------------------------------------------------------


def tool_versions():
    text = []
    for command in (["yosys", "-V"], ["openroad", "-version"], ["klayout", "-v"]):
        run = subprocess.run(command, capture_output=True, text=True)
        if run.returncode != 0:
            sys.exit(f"flow keys: {' '.join(command)} failed")
        text.append(run.stdout.strip())
    text.append(os.environ.get("PDK_ROOT", ""))
    text.append(os.environ.get("FLOW_HOME", ""))
    return "\n".join(text)


def stage_keys():
    digest = hashlib.sha256()
    digest.update(tool_versions().encode())
    for setting in sorted(options.setting):
        digest.update(setting.encode())

    # Settings of the flow's configuration that the environment can override
    for name in ("CLOCK_TRUNK", "GPL_TIMING_DRIVEN", "GRT_ADJUSTMENTS"):
        digest.update(f"{name}={os.environ.get(name, '')}\n".encode())
    keys = {}
    for name, revision, patterns, _ in STAGES:
        digest.update(f"stage {name} {revision}\n".encode())
        for pattern in patterns:
            files = sorted(glob.glob(os.path.join(project, pattern)))
            if not files:
                sys.exit(f"flow keys: no file matches {pattern}")
            for path in files:
                with open(path, "rb") as handle:
                    content = handle.read()
                digest.update(os.path.relpath(path, project).encode())
                digest.update(hashlib.sha256(content).digest())
        keys[name] = digest.copy().hexdigest()
    return keys


def recorded(name):
    path = os.path.join(keys_dir, name)
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return handle.read().strip()


# ------------------------------------------------------------------------------
# Actions
# ------------------------------------------------------------------------------

keys = stage_keys()

if options.action == "show":
    for name in NAMES:
        state = "current" if recorded(name) == keys[name] else "stale"
        print(f"{name:10} {keys[name][:16]} {state}")

elif options.action == "record":
    if options.stage is None:
        sys.exit("flow keys: record needs a stage")
    os.makedirs(keys_dir, exist_ok=True)
    with open(os.path.join(keys_dir, options.stage), "w") as handle:
        handle.write(keys[options.stage] + "\n")
    print(f"flow keys: {options.stage} recorded {keys[options.stage][:16]}")

# A stage whose key differs from its record is built again, and so is every
# stage after it, so their results are removed with their records.
else:
    stale = None
    for name in NAMES:
        if recorded(name) != keys[name]:
            stale = name
            break
    if stale is None:
        print("flow keys: every stage current")
        sys.exit(0)
    print(f"flow keys: {stale} and later stages are stale")
    for name, _, _, outputs in STAGES[NAMES.index(stale):]:
        record = os.path.join(keys_dir, name)
        if os.path.exists(record):
            os.remove(record)
        for pattern in outputs:
            for path in glob.glob(os.path.join(results, pattern)):
                os.remove(path)
        if name == "synth":
            shutil.rmtree(os.path.join(options.work, "objects"), ignore_errors=True)
            for path in glob.glob(os.path.join(options.work, "outline.mk")):
                os.remove(path)
        if name == "gds":
            shutil.rmtree(gds_dir, ignore_errors=True)
        if name == "density":
            shutil.rmtree(os.path.join(gds_dir, "density"), ignore_errors=True)
