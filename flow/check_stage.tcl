# ==============================================================================
# check_stage.tcl    Macro legality and supply connections after placement
# ==============================================================================

read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set failures 0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Every macro is fixed, inside the core, on the manufacturing grid and clear
# of every other macro.
set macros {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        lappend macros $instance
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "FAIL macro $name is [$macro getPlacementStatus], not fixed"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL macro $name lies outside the core"
        incr failures
    }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
        puts "FAIL macro $name at ($x, $y) is off the manufacturing grid"
        incr failures
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set box [[lindex $macros $first] getBBox]
    foreach other [lrange $macros [expr {$first + 1}] end] {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "FAIL macros [[lindex $macros $first] getName] and [$other getName] overlap"
            incr failures
        }
    }
}
puts "Macros checked: [llength $macros]"

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

set supply_pins 0
foreach instance [$block getInsts] {
    foreach iterm [$instance getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            puts "FAIL supply pin [$instance getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            incr failures
        }
    }
}
puts "Supply pins checked: $supply_pins"

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Cells are not on their rows before legalization, so only the grid, the pads
# and the macros are traced here.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -floorplanning -net $net} message]} {
        puts "FAIL $net: $message"
        incr failures
    }
}

if {$failures} {
    puts "Placement checks: $failures failures"
    exit 1
}
puts "Placement checks: passed"
