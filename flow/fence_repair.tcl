# ==============================================================================
# fence_repair.tcl    Fence and legalize the buffers of timing repair
# ==============================================================================

source $::env(PROJECT_DIR)/flow/fence_buffers.tcl
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
