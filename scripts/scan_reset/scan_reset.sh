#!/usr/bin/env bash
# =============================================================================
# scan_reset.sh    Reset synchronisers in scan capture, in Icarus
# =============================================================================
set -euo pipefail

rtl_dir=${1:?RTL folder}
work=${2:?work folder}
mkdir -p "$work"
rm -f "$work/scan_reset.log"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_lib=$kit/sg13g2_sram/lib
sram_v=$kit/sg13g2_sram/verilog
srams="RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"

# -----------------------------------------------------------------------------
# Elaborate the RTL
# -----------------------------------------------------------------------------
# As in the four-state reset check, slang elaborates and Yosys writes the
# chip out flat. A second pass keeps the hierarchy only to list the
# reset_sync instances.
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

TMPDIR=/tmp yosys -q -l "$work/hierarchy.log" -p "
    read_liberty -lib $libs
    read_slang --ignore-assertions --keep-hierarchy --top richmond_chip $files
    hierarchy -top richmond_chip
    tee -q -o $work/modules.txt ls"

# -----------------------------------------------------------------------------
# Instance list for the testbench
# -----------------------------------------------------------------------------
sed -n 's/^ *reset_sync\$richmond_chip\.//p' "$work/modules.txt" > "$work/instances.txt"
sed -n 's/^ *clock_gate\$richmond_chip\.//p' "$work/modules.txt" > "$work/clock_gates.txt"
instances=$(wc -l < "$work/instances.txt")
outputs=$(grep -c '^ *wire \\.*\.rst_sync_n ;' "$work/richmond_chip_rtl.v" || true)
echo "SCAN RESET $instances reset_sync instances in the hierarchy, $outputs rst_sync_n nets in the netlist"
if [ "$instances" -eq 0 ] || [ "$instances" -ne "$outputs" ]; then
    echo "SCAN RESET FAIL instance count" | tee "$work/scan_reset.log"
    exit 1
fi

include=$work/reset_sync_instances.svh
{
    echo "localparam int RESET_SYNCS = $instances;"
    echo
    echo "task automatic deposit(input int index, input logic [1:0] state);"
    echo "  case (index)"
    index=0
    while read -r path; do
        echo "    $index: begin"
        echo "      dut.\\$path.stage1_q = state[0];"
        echo "      dut.\\$path.stage2_q = state[1];"
        echo "    end"
        index=$((index + 1))
    done < "$work/instances.txt"
    echo "  endcase"
    echo "endtask"
    echo
    echo "function automatic logic captured(input int index);"
    echo "  case (index)"
    index=0
    while read -r path; do
        echo "    $index: return dut.\\$path.stage1_q ;"
        index=$((index + 1))
    done < "$work/instances.txt"
    echo "  endcase"
    echo "  return 1'bx;"
    echo "endfunction"
    echo
    echo "task automatic open_clock_gates;"
    while read -r path; do
        echo "  force dut.\\$path.enable = 1'b1;"
    done < "$work/clock_gates.txt"
    echo "endtask"
    echo
    echo "task automatic check_outputs;"
    while read -r path; do
        echo "  check_output(\"$path\", dut.\\$path.rst_sync_n );"
    done < "$work/instances.txt"
    echo "endtask"
    echo
    echo "function automatic string instance_name(input int index);"
    echo "  case (index)"
    index=0
    while read -r path; do
        echo "    $index: return \"$path\";"
        index=$((index + 1))
    done < "$work/instances.txt"
    echo "  endcase"
    echo "  return \"\";"
    echo "endfunction"
    echo
    while read -r path; do
        echo "always @(dut.\\$path.rst_sync_n ) check_output(\"$path\", dut.\\$path.rst_sync_n );"
    done < "$work/instances.txt"
} > "$include"

# -----------------------------------------------------------------------------
# Simulate with the kit's cell, pad and SRAM models
# -----------------------------------------------------------------------------
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
models="$models $kit/sg13g2_io/verilog/sg13g2_io.v"
models="$models $sram_v/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram_v/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for sram in $srams; do
    models="$models $sram_v/$sram.v"
done

iverilog -g2012 -DFUNCTIONAL -s scan_reset_tb -I "$work" -o "$work/scan_reset.vvp" \
    scripts/scan_reset/scan_reset_tb.sv "$work/richmond_chip_rtl.v" $models \
    > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; exit 1; }
timeout 120 vvp -n "$work/scan_reset.vvp" | tee "$work/scan_reset.log"

grep -q "^SCAN RESET PASS $instances instances, $((4 * instances)) captures" "$work/scan_reset.log"
