#!/usr/bin/env bash
# =============================================================================
# fifo_reset.sh    Sample FIFO write-side reset check in Verilator
# =============================================================================
set -euo pipefail

rtl_dir=${1:?RTL folder}
work=${2:?work folder}
mkdir -p "$work"
rm -f "$work/fifo_reset.log"

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
# --assert keeps the FIFO's own concurrent assertion, which stops the run
rm -rf "$work/obj"
verilator --binary --timing --assert --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
    --top-module fifo_reset_tb --Mdir "$work/obj" -o fifo_reset \
    "$rtl_dir/richmond_pkg.sv" "$rtl_dir/sync_2ff.sv" "$rtl_dir/sample_fifo.sv" \
    scripts/fifo_reset/fifo_reset_tb.sv \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
status=0
timeout 120 "$work/obj/fifo_reset" +verilator+seed+1 > "$work/fifo_reset.log" 2>&1 || status=$?
grep '^FIFO RESET' "$work/fifo_reset.log" || true

[ "$status" -eq 0 ] && [ "$(grep '^FIFO RESET' "$work/fifo_reset.log" | tail -1)" = "FIFO RESET PASS" ]
