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
gds   = "$work/gds/richmond_chip.gds"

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

# Static in the functional mode: timed 3.5 ns after the core_clk edge at the
# pins, past the latest register clock of the tree.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [3.5, 3.5]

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
# Layout decks
# ------------------------------------------------------------------------------

# The kit's extra rules are left out, as at a release of over 10,000 cells.
# Their latch-up part (LU.c, LU.c1) runs flat on one thread and had not ended
# after 180 minutes on this die. The own deck checks the kit's latch-up rules
# LU.a to LU.d1 in tiles on four threads in about 15 minutes.
[decks]
density     = true
extra_rules = false
own         = ["signoff/rules/latchup.drc"]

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

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Converter FIFOs

[[crossing]]
scheme = "synchroniser"
from   = [
    "u_core.u_input_fifo.write_gray_q",  "u_core.u_input_fifo.write_binary_q[3]",
    "u_core.u_input_fifo.read_gray_q",   "u_core.u_input_fifo.read_binary_q[3]",
    "u_core.u_output_fifo.write_gray_q", "u_core.u_output_fifo.write_binary_q[3]",
    "u_core.u_output_fifo.read_gray_q",  "u_core.u_output_fifo.read_binary_q[3]",
]
reason = "Gray-coded FIFO pointers, each bit into its own two-flop synchroniser. Synthesis merged the top Gray bit of each pointer with the top bit of its binary count, because the two codes agree there."

[[crossing]]
scheme = "synchroniser"
from   = [
    "u_core.u_input_fifo.write_active_q",  "u_core.u_input_fifo.read_active_q",
    "u_core.u_input_fifo.read_idle_q",
    "u_core.u_output_fifo.write_active_q", "u_core.u_output_fifo.read_active_q",
    "u_core.u_output_fifo.read_idle_q",
]
reason = "Handshake flags of each FIFO, each into a two-flop synchroniser. The read side sets read_active_q one cycle after its reset ends, and read_idle_q while it sees the write side stopped. The write side stops at once on its reset, returns its pointer to zero only while read_idle_q is seen, and sets write_active_q one cycle after that."

[[crossing]]
scheme = "synchroniser"
from   = [
    "u_core.u_input_fifo.overflow_toggle_q",  "u_core.u_input_fifo.overflow_seen_q",
    "u_core.u_output_fifo.overflow_toggle_q", "u_core.u_output_fifo.overflow_seen_q",
    "u_core.u_output_fifo.rearm_toggle",
]
reason = "Overflow toggles and their acknowledges, and the output FIFO's re-arm toggle for EVENTS, each into a two-flop synchroniser."

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_input_fifo.memory_q", "u_core.u_output_fifo.memory_q"]
to     = ["u_core.u_input_fifo.read_data", "u_core.u_output_fifo.read_data"]
reason = "A word is loaded into read_data only once the synchronised write pointer counts it, two read cycles or more after it was written, and zero is loaded otherwise. The writer cannot reach that word again until the synchronised read pointer has passed it. A write-side reset changes neither the memory nor the pointer, and the writer writes again only after the read side has seen it stopped and has returned its own pointer to zero."

# SPI

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_regs.u_spi_slave.request_toggle", "u_core.u_spi_regs.acknowledge_q"]
reason = "The SPI request toggle into core_clk and the register file's acknowledge toggle back into spi_sck, each through a two-flop synchroniser."

[[crossing]]
scheme = "qualified"
from   = [
    "u_core.u_spi_regs.u_spi_slave.request_read",
    "u_core.u_spi_regs.u_spi_slave.request_address",
    "u_core.u_spi_regs.u_spi_slave.request_data",
]
reason = "Direction, address and write data are set on or before the spi_sck edge that flips the request toggle, and change again only at the command byte or last data bit of a later frame. The register file reads them only in the cycle after the synchronised toggle changes."

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_regs.read_hold_q"]
to     = ["u_core.u_spi_regs.u_spi_slave.shift_q"]
reason = "The read word changes only with the acknowledge toggle, within four core_clk cycles of the command byte, and then holds until the next read. The slave loads it at the 16th rising edge of spi_sck, eight periods after the request, and only if the synchronised acknowledge matches its request toggle. Otherwise it loads zeros."

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core.u_spi_regs.u_spi_slave.*"]
reason = "The SPI slave's registers take rst_n without a reset synchroniser, because spi_sck runs only during frames. Assertion needs no clock, and the release never meets an spi_sck edge, because the host starts no frame until 100 ns after rst_n rises (Interface Specification, section 3.2)."

# Resets

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "u_core.u_spi_regs.ctrl_reset_q"]
to     = [
    "u_core_reset_sync.*", "u_datapath_reset_sync.*",
    "u_adc_reset_sync.*",  "u_conv_reset_sync.*",
]
reason = "rst_n, and the ADC and DAC soft-reset bits of CTRL from core_clk, clear the reset synchronisers asynchronously. Each release passes two flops of the receiving clock."

# Configuration

[[crossing]]
scheme = "static"
from   = ["u_core.u_spi_regs.mode_q[8]"]
to     = ["u_core.u_adc_port.dc_i_q", "u_core.u_adc_port.dc_q_q"]
reason = "MODE.DC_ENABLE is written only while CTRL.ADC_RESET is 1, which holds the DC registers in reset (Interface Specification, section 4.2). rst_n resets MODE and the ADC port alike. The ADC port leaves reset through its synchroniser after a later CTRL write, one SPI frame or more after the last MODE write."
