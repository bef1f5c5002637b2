# ============================================================================
# cts_post.tcl    top timing repair against the built tree
# ============================================================================

source [file join [file dirname [info script]] slice_clock.tcl]

# Port delays count from the mean register clock arrival, which the SDC
# reads from the tree once it is built. ORFS has unset SDC_FILE here.
set ::clock_tree_built 1
read_sdc $::env(FCV_TOP_FLOW_SDC)
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
