# ============================================================================
# eco_extract.tcl    parasitics and timing of the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
# The constraints are read once the parasitics are in (read_constraints)
load_design $::env(FCV_ECO_INPUT) 5_4_eco_empty.sdc
source [file join [file dirname [info script]] eco_report.tcl]

# ---------------------------------------------------------------- parasitics
# Extraction rebuilds every wire in memory and drops the router's patches
# (65,947 RECT shapes of top-r2 fell to 3), so this session never writes
# the database. The kit has one set of rules, read for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$::env(FCV_ECO_SPEF)
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
read_constraints

report_state $::env(FCV_ECO_LABEL)
