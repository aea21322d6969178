#!/usr/bin/env python3
# =============================================================================
# scan_flush.py    Shift a pattern through every stitched scan chain
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
HERE = Path(__file__).resolve().parent
SRAMS = ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
         "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# Cells without logic, which get empty models
PHYSICAL_ONLY = re.compile(r"^(bondpad_.*|sg13g2_Filler.*|sg13g2_Corner|sg13g2_fill_.*|sg13g2_decap_.*"
                           r"|sg13g2_antennanp)$")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(")


def read_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit():
            lengths[int(fields[0])] = int(fields[1])
    return lengths


def read_netlist(path):
    """Masters with the pin names used on them, and the scan flip-flop count."""
    masters = {}
    scan_flops = 0
    master = None
    for line in Path(path).read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
            master = match.group(1)
            masters.setdefault(master, set())
        if master is not None:
            pins = PIN.findall(line)
            masters[master].update(pins)
            if "SCD" in pins:
                scan_flops += 1
        if line.rstrip().endswith(");"):
            master = None
    return masters, scan_flops


def run(command, log, **options):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        sys.exit(f"SCAN FLUSH FAIL {command[0]} stopped with code {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # -------------------------------------------------------------------------
    # Chains and cells
    # -------------------------------------------------------------------------
    lengths = read_report(options.report)
    if sorted(lengths) != list(range(8)):
        sys.exit(f"SCAN FLUSH FAIL the chain report lists chains {sorted(lengths)}, not 0 to 7")

    masters, scan_flops = read_netlist(options.netlist)
    chained = sum(lengths.values())
    print(f"SCAN {scan_flops} scan flip-flops in the netlist, {chained} on the reported chains")
    if scan_flops != chained:
        sys.exit(f"SCAN FLUSH FAIL the netlist has {scan_flops} scan flip-flops and the report chains {chained}")

    # -------------------------------------------------------------------------
    # Cell models
    # -------------------------------------------------------------------------
    # Logic cells and pads come from the kit's Liberty, with no delay. The
    # SRAMs are empty boxes, which is enough while scan_en holds them idle.
    cells = work / "cells.v"
    srams = " ".join(str(KIT / "sg13g2_sram" / "lib" / f"{name}_typ_1p20V_25C.lib") for name in SRAMS)
    run(["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func {KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;"
         f" read_liberty -ignore_miss_func {KIT}/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib;"
         f" read_liberty -lib {srams};"
         f" write_verilog -noattr {cells};"
         f" write_verilog -noattr -blackboxes {work / 'macros.v'}"],
        work / "cells.log", env={**os.environ, "TMPDIR": "/tmp"})

    modelled = set(re.findall(r"^module\s+(\w+)", cells.read_text(), re.M))
    modelled |= set(re.findall(r"^module\s+(\w+)", (work / "macros.v").read_text(), re.M))
    modelled |= set(re.findall(r"^module\s+(\w+)", (HERE / "clock_gates.v").read_text(), re.M))
    stubs = []
    for master in sorted(set(masters) - modelled - {"richmond_chip"}):
        if not PHYSICAL_ONLY.match(master):
            sys.exit(f"SCAN FLUSH FAIL no model for cell {master}")
        pins = sorted(masters[master])
        stubs.append(f"module {master} ({', '.join(f'input {pin}' for pin in pins)});\nendmodule\n")
    (work / "physical_cells.v").write_text("\n".join(stubs))

    # -------------------------------------------------------------------------
    # Build and run
    # -------------------------------------------------------------------------
    build = work / "obj"
    run(["verilator", "--binary", "--timing", "-j", "2", "--top-module", "scan_flush_tb",
         "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O1",
         "-Mdir", str(build),
         str(HERE / "scan_flush_tb.sv"), options.netlist, str(cells), str(work / "macros.v"),
         str(HERE / "clock_gates.v"), str(work / "physical_cells.v")],
        work / "build.log")
    built = time.time()

    arguments = [f"+length{chain}={lengths[chain]}" for chain in range(8)]
    result = subprocess.run([str(build / "Vscan_flush_tb"), "+verilator+rand+reset+2", *arguments],
                            capture_output=True, text=True)
    (work / "flush.log").write_text(result.stdout + result.stderr)
    print(result.stdout, end="")
    print(f"SCAN build {built - started:.0f} s, flush {time.time() - built:.0f} s")

    lines = result.stdout.splitlines()
    if result.returncode != 0 or "SCAN FLUSH PASS" not in lines or any("FAIL" in line for line in lines):
        sys.exit(1)


if __name__ == "__main__":
    main()
