# ==============================================================================
# set_rc.tcl    Wire parasitics calibrated to sign-off extraction
# ==============================================================================

# ------------------------------------------------------------------------------
# Slow corner values per um (kohm, pF)
# ------------------------------------------------------------------------------

# Layers serve the global-route estimate. Their capacitance is lower than
# the extracted one per routed um, because global routes run longer than
# the detailed ones.
set layers {
    Metal1   8.546e-3   1.0e-10
    Metal2   5.125e-4   1.397e-4
    Metal3   4.144e-4   1.876e-4
    Metal4   3.943e-4   1.697e-4
    Metal5   3.709e-4   1.945e-4
}

# Wire classes serve the placement estimate. The signal resistance is twice
# the routed one per um, so that Steiner trees give the wire delay of the
# routed nets with their vias.
set wires {
    signal   9.010e-4   2.044e-4
    clock    2.723e-3   1.436e-4
}

# Cut resistances as sign-off sets them (kohm)
set vias {
    Via1     2.0e-2
    Via2     2.0e-2
    Via3     2.0e-2
    Via4     2.0e-2
    TopVia1  4.0e-3
    TopVia2  2.2e-3
}

# ------------------------------------------------------------------------------
# Corner scale on capacitance
# ------------------------------------------------------------------------------

# Sign-off extracts once and scales capacitance by 1.12 at the slow corner,
# 1.0 at the typical and 0.88 at the fast one. Resistance is not scaled.
set capacitance_scale {slow 1.0 typ 0.8929 fast 0.7857}

# A session with one corner loaded calls it "default". The report scripts
# name that corner in the global variable corner, ORFS sessions in their
# scenes.
foreach scene [sta::scenes] {
    set scene_corner $scene
    if {$scene eq "default"} {
        set scene_corner slow
        if {[info exists ::corner]} {
            set scene_corner $::corner
        } elseif {[info exists ::env(FLOW_CORNER)]} {
            set scene_corner $::env(FLOW_CORNER)
        }
    }
    set scale [dict get $capacitance_scale [regexp -inline {slow|typ|fast} $scene_corner]]

    foreach {layer resistance capacitance} $layers {
        set_layer_rc -corner $scene -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * $scale}]
    }
    foreach {kind resistance capacitance} $wires {
        set_wire_rc -corner $scene -$kind -resistance $resistance \
            -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} $vias {
        set_layer_rc -corner $scene -via $via -resistance $resistance
    }
}

# ------------------------------------------------------------------------------
# Extraction scale per corner
# ------------------------------------------------------------------------------

# OpenRCX with the kit's rules gives sign-off's typical corner. adjust_rc
# after extract_parasitics scales to the others, and its factors count from
# the extraction, not from the last call.
set extraction_factors {
    slow {-cc_factor 1.12 -gndc_factor 1.12 -res_factor 1.0}
    typ  {-cc_factor 1.0  -gndc_factor 1.0  -res_factor 1.0}
    fast {-cc_factor 0.88 -gndc_factor 0.88 -res_factor 1.0}
}
