# ==============================================================================
# eco_legalize.tcl    Legalization and unrouting after an ECO's edits
# ==============================================================================

# Cells that were not added, resized or moved are locked, so only the ECO's
# own cells move in legalization.
source $::env(PROJECT_DIR)/flow/fence_buffers.tcl
set locked {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [list [[$instance getMaster] getName] {*}[$instance getLocation]] &&
        [$instance getPlacementStatus] eq "PLACED"} {
        $instance setPlacementStatus LOCKED
        lappend locked $instance
    }
}
set wanted {}
foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] ne "LOCKED"} {
        dict set wanted [$instance getName] [$instance getLocation]
    }
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach instance $locked {
    $instance setPlacementStatus PLACED
}

# The farthest moves of legalization, since a cell moved far from where
# repair put it lengthens its paths
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set moves {}
dict for {name location} $wanted {
    set instance [$block findInst $name]
    lassign $location x0 y0
    lassign [$instance getLocation] x1 y1
    lappend moves [list [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($unit)}] $name \
                       [[$instance getMaster] getName]]
}
foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 9] {
    utl::info FLW 947 [format "legalization moved %s (%s) by %.1f um" {*}[lrange $move 1 2] [lindex $move 0]]
}

# A fence that is full around a new buffer leaves it legalized outside. It
# then leaves the fence's group, which only keeps other cells out.
set released 0
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    set boxes [$region getBoundaries]
    foreach instance [$group getInsts] {
        set box [$instance getBBox]
        set inside 0
        foreach boundary $boxes {
            if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
                [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
                set inside 1
            }
        }
        if {!$inside} {
            $group removeInst $instance
            incr released
        }
    }
}
utl::info FLW 931 "$released new buffers legalized outside their fences"
check_placement -verbose

# ------------------------------------------------------------------------------
# Wires of the changed nets
# ------------------------------------------------------------------------------

set touched {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [list [[$instance getMaster] getName] {*}[$instance getLocation]]} {
        continue
    }
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
        dict set touched $name 1
    }
}
# Detailed routing on the saved database rewrites the wires of nets with the
# trunk rule, and 296 of them came out open to extraction and to the router's
# own connectivity check (DRT-0206, run 8). Those nets are routed afresh from
# new guides instead.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

set destroyed 0
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 930 "ECO touched [dict size $touched] nets, $destroyed routed wires removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(ECO_STEM).rpt

# Detailed routing runs in a session of its own (eco_route.tcl)
write_db $::env(RESULTS_DIR)/$::env(ECO_STEM)_placed.odb
