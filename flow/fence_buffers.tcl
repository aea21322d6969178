# ==============================================================================
# fence_buffers.tcl    Pull new buffers into the fences of their modules
# ==============================================================================

# Repair buffers join no group, so they would be legalized outside the fence
# of the module they serve. Each one whose path lies in a fenced module is
# added to that fence before detailed placement.
source $::env(OBJECTS_DIR)/fences.tcl

set block [ord::get_db_block]
set added 0
foreach {name pattern} $fence_patterns {
    set group [$block findGroup $name]
    foreach instance [$block getInsts] {
        if {[$instance getGroup] eq "NULL" && ![[$instance getMaster] isBlock] &&
            [regexp $pattern [string map {. /} [$instance getName]]]} {
            $group addInst $instance
            incr added
        }
    }
}
utl::info FLW 920 "Added $added buffers to their fences"

# Repair leaves the supply pins of its new cells open
global_connect
