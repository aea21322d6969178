#!/usr/bin/env bash
# =============================================================================
# xcheck.sh    Four-state reset check of the chip in Icarus
# =============================================================================
set -euo pipefail

rtl_dir=${1:?RTL folder}
work=${2:?work folder}
mkdir -p "$work"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_lib=$kit/sg13g2_sram/lib
sram_v=$kit/sg13g2_sram/verilog
srams="RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"

# -----------------------------------------------------------------------------
# Elaborate the RTL
# -----------------------------------------------------------------------------
# Icarus reads neither the unpacked array parameters nor the assertions, so
# slang elaborates the RTL and Yosys writes it out as processes and
# assignments, with no optimisation. Kit cells stay as instances.
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
files=${files//rtl\//$rtl_dir/}

libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
for sram in $srams; do
    libs="$libs $sram_lib/${sram}_typ_1p20V_25C.lib"
done

TMPDIR=/tmp yosys -q -l "$work/elaborate.log" -p "
    read_liberty -lib $libs
    read_slang --ignore-assertions --top richmond_chip $files
    hierarchy -top richmond_chip
    proc
    bwmuxmap
    opt_clean
    write_verilog -noattr $work/richmond_chip_rtl.v"

# -----------------------------------------------------------------------------
# Simulate with the kit's cell, pad and SRAM models
# -----------------------------------------------------------------------------
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
models="$models $kit/sg13g2_io/verilog/sg13g2_io.v"
models="$models $sram_v/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram_v/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for sram in $srams; do
    models="$models $sram_v/$sram.v"
done

# The cell models' edge-sensitive ifnone paths only draw a warning
iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$work/xcheck.vvp" \
    scripts/xcheck/xcheck_tb.sv "$work/richmond_chip_rtl.v" $models \
    > "$work/compile.log" 2>&1
vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log"

grep -q '^XCHECK PASS' "$work/xcheck.log"
