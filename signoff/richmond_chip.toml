# ==============================================================================
# richmond_chip.toml    Sign-off configuration of the chip
# ==============================================================================

include = "signoff/richmond_chip.limits.toml"
design  = "design.json"

[vars]
work = "build/flow"                # flow folder, -D work=... for another run

[files]
synth = "$work/results/ihp-sg13g2/richmond_chip/base/1_2_yosys.v"
odb   = "$work/results/ihp-sg13g2/richmond_chip/base/6_final.odb"
gds   = "$work/results/ihp-sg13g2/richmond_chip/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/richmond_chip_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/richmond_chip_shift.sdc"]

# ------------------------------------------------------------------------------
# Corners, with the pad cells' own Liberty
# ------------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Ports without a budget in the limits
# ------------------------------------------------------------------------------

[[timing.port]]
name   = ["*"]
driver = "sg13g2_buf_4"

[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.0]

# ------------------------------------------------------------------------------
# Board load on the output pads
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name = [
    "u_pad_dac_d0/pad", "u_pad_dac_d1/pad", "u_pad_dac_d2/pad", "u_pad_dac_d3/pad",
    "u_pad_dac_d4/pad", "u_pad_dac_d5/pad", "u_pad_dac_d6/pad", "u_pad_dac_d7/pad",
    "u_pad_dac_d8/pad", "u_pad_dac_d9/pad", "u_pad_dac_d10/pad", "u_pad_dac_d11/pad",
    "u_pad_dac_dci/pad", "u_pad_spi_miso/pad", "u_pad_irq_n/pad", "u_pad_afc_out/pad",
    "u_pad_scan_out0/pad", "u_pad_scan_out1/pad", "u_pad_scan_out2/pad", "u_pad_scan_out3/pad",
    "u_pad_scan_out4/pad", "u_pad_scan_out5/pad", "u_pad_scan_out6/pad", "u_pad_scan_out7/pad",
]
reason = "The board load of 10 pF lies beyond the output pads' Liberty capacitance and slew limits (2.1 pF and 1.2 ns at the slow corner), but inside their delay tables, which reach 15 pF."

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The scan chains are stitched after global placement, and the RTL ties the scan outputs low."

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Lockup latches hold scan data across each change of clock domain along a chain."
