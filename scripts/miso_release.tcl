# ==============================================================================
# miso_release.tcl    SPI chip select to MISO constraint check
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Pin to pin, within the 100 ns minimum high time of spi_cs_n
set release_limit 100.0
set enable_least  100.0

# ------------------------------------------------------------------------------
# Libraries, database and constraints
# ------------------------------------------------------------------------------

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach sram {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
              RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
read_db $::env(MISO_ODB)
read_sdc $::env(MISO_SDC)

# ------------------------------------------------------------------------------
# Both edges of spi_cs_n
# ------------------------------------------------------------------------------

# Time allowed from spi_cs_n to spi_miso at the pins: the required time at
# the output port (arrival plus slack) less the arrival at the input port
proc allowed {edge} {
    set paths [find_timing_paths -${edge}_from [get_ports spi_cs_n] -to [get_ports spi_miso] \
                   -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "MISO RELEASE FAIL no constrained path from spi_cs_n ${edge}ing to spi_miso"
        exit 1
    }
    set path   [lindex $paths 0]
    set points [get_property $path points]
    set start  [get_property [lindex $points 0] arrival]
    set end    [get_property [lindex $points end] arrival]
    set slack  [get_property $path slack]
    set value  [expr {$end + $slack - $start}]
    puts [format "MISO %-4s spi_cs_n to spi_miso allowed %8.3f ns, arrival %8.3f to %8.3f ns, slack %8.3f ns" \
              $edge $value $start $end $slack]
    return [list $value $slack]
}

lassign [allowed rise] release release_slack
lassign [allowed fall] enable enable_slack

set status PASS
if {$release >= $release_limit} {
    puts "MISO RELEASE the release is allowed $release ns, not under $release_limit ns"
    set status FAIL
}
if {$enable < $enable_least} {
    puts "MISO RELEASE the enable is allowed $enable ns, below $enable_least ns"
    set status FAIL
}
if {$release_slack < 0.0 || $enable_slack < 0.0} {
    puts "MISO RELEASE negative slack"
    set status FAIL
}
puts "MISO RELEASE $status"
exit [expr {$status eq "PASS" ? 0 : 1}]
