# ==============================================================================
# pad_ring.tcl    Pad ring, corners, fillers and bond pads
# ==============================================================================

# ------------------------------------------------------------------------------
# Pad order, south to north and west to east
# ------------------------------------------------------------------------------

set west_pads {
    u_pad_vss_w0 u_pad_vdd_w0 u_pad_iovss_w0 u_pad_iovdd_w0
    u_pad_vss_w1 u_pad_vdd_w1 u_pad_iovss_w1 u_pad_iovdd_w1
    u_pad_adc_d0 u_pad_adc_d1 u_pad_adc_d2 u_pad_adc_d3 u_pad_adc_d4 u_pad_adc_d5
    u_pad_adc_dco
    u_pad_adc_d6 u_pad_adc_d7 u_pad_adc_d8 u_pad_adc_d9 u_pad_adc_d10 u_pad_adc_d11
}

set east_pads {
    u_pad_vss_e0 u_pad_vdd_e0 u_pad_iovss_e0 u_pad_iovdd_e0
    u_pad_vss_e1 u_pad_vdd_e1 u_pad_iovss_e1 u_pad_iovdd_e1
    u_pad_dac_d0 u_pad_dac_d1 u_pad_dac_d2 u_pad_dac_d3 u_pad_dac_d4 u_pad_dac_d5
    u_pad_dac_dci u_pad_conv_clk
    u_pad_dac_d6 u_pad_dac_d7 u_pad_dac_d8 u_pad_dac_d9 u_pad_dac_d10 u_pad_dac_d11
}

set north_pads {
    u_pad_vss_n0 u_pad_vdd_n0 u_pad_iovss_n0 u_pad_iovdd_n0
    u_pad_rst_n u_pad_spi_cs_n u_pad_spi_sck u_pad_spi_mosi u_pad_spi_miso
    u_pad_irq_n u_pad_afc_out
    u_pad_vss_n1 u_pad_vdd_n1 u_pad_iovss_n1 u_pad_iovdd_n1
    u_pad_core_clk
}

set south_pads {
    u_pad_vss_s0 u_pad_vdd_s0 u_pad_iovss_s0 u_pad_iovdd_s0
    u_pad_test_mode u_pad_scan_en
    u_pad_scan_in0 u_pad_scan_in1 u_pad_scan_in2 u_pad_scan_in3
    u_pad_scan_in4 u_pad_scan_in5 u_pad_scan_in6 u_pad_scan_in7
    u_pad_scan_out0 u_pad_scan_out1 u_pad_scan_out2 u_pad_scan_out3
    u_pad_scan_out4 u_pad_scan_out5 u_pad_scan_out6 u_pad_scan_out7
    u_pad_vss_s1 u_pad_vdd_s1 u_pad_iovss_s1 u_pad_iovdd_s1
}

# ------------------------------------------------------------------------------
# Pad supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

set pad_length      $::env(IO_LENGTH)
set pad_width       $::env(IO_WIDTH)
set sealring_offset $::env(IO_SEALRING_OFFSET)
set bondpad_size    $::env(IO_BONDPAD_SIZE)

make_fake_io_site -name IOLibSite  -width 1            -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length  -height $pad_length

make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
    -corner_site IOLibCSite -offset [expr {$bondpad_size + $sealring_offset}]

# ------------------------------------------------------------------------------
# Pad positions
# ------------------------------------------------------------------------------

# Signal pads abut one another. Every gap next to a supply pad gets an equal
# share of the spare row length, because some supply pads break the kit's
# rules where they abut another pad. A row end without a gap keeps that group
# flush with the corner. Gaps are whole microns, the width of the smallest
# filler.
proc place_row {row pads start_gap end_gap} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set corner [expr {$::env(IO_LENGTH) + $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
    if {$row in {IO_NORTH IO_SOUTH}} {
        set row_length [expr {round([$die dx] / double($dbu)) - 2 * $corner}]
    } else {
        set row_length [expr {round([$die dy] / double($dbu)) - 2 * $corner}]
    }

    set weights [list $start_gap]
    for {set index 1} {$index < [llength $pads]} {incr index} {
        set previous [lindex $pads [expr {$index - 1}]]
        set current  [lindex $pads $index]
        lappend weights [expr {[is_supply_pad $previous] || [is_supply_pad $current]}]
    }
    lappend weights $end_gap
    set gap_count [tcl::mathop::+ {*}$weights]
    set spare [expr {$row_length - [llength $pads] * $::env(IO_WIDTH)}]
    set share [expr {$spare / $gap_count}]
    set extra [expr {$spare - $share * $gap_count}]
    if {$share < 1} {
        utl::error FLW 900 "$row is too short for [llength $pads] pads"
    }

    set position $corner
    set gap_index 0
    foreach pad $pads weight [lrange $weights 0 end-1] {
        if {$weight} {
            incr position [expr {$share + ($gap_index < $extra)}]
            incr gap_index
        }
        place_pad -row $row -location $position $pad
        incr position $::env(IO_WIDTH)
    }
}

proc is_supply_pad {name} {
    return [regexp {^u_pad_(io)?v(dd|ss)_[nesw][01]$} $name]
}

place_row IO_WEST  $west_pads  1 0
place_row IO_EAST  $east_pads  1 0
place_row IO_NORTH $north_pads 1 0
place_row IO_SOUTH $south_pads 1 1

# ------------------------------------------------------------------------------
# Corners, fillers and bond pads
# ------------------------------------------------------------------------------

place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* \
    -offset [list 5.0 [expr {-1.0 * $bondpad_size}]]

remove_io_rows
