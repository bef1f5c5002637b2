# ============================================================================
# cts_post.tcl    slice timing repair against the built tree
# ============================================================================

# Port delays count from the mean register clock arrival, which the SDC
# reads from the tree once it is built. ORFS has unset SDC_FILE here.
set ::clock_tree_built 1
read_sdc $::env(FCV_SLICE_FLOW_SDC)

# ---------------------------------------------------------------- scan order
source $::env(COMMON_FLOW)/scan_order.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
# The platform's bar on *xp* cells also takes the HB hold buffers. At a
# margin of 15 ps the repair then needed over 5,433 plain buffers for 4,433
# endpoints and stopped at its buffer limit (RSZ-0060), so the HB cells are
# freed for this repair.
repair_design_helper
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
source $::env(COMMON_FLOW)/hold_margins.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
