# ============================================================================
# eco_route.tcl    detailed route and fill of the ECO's edits
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ---------------------------------------------------------------- pins without access
# The router stops (DRT-1231) on a pin of an untouched net that the edits
# left without an access point. The make target then lists those pins in
# 5_4_eco_access_pins.txt, and their nets are routed again as well.
set pin_file $::env(RESULTS_DIR)/5_4_eco_access_pins.txt
set pins {}
if { [file exists $pin_file] } {
  set channel [open $pin_file]
  set pins [split [string trim [read $channel]] "\n"]
  close $channel
}
set destroyed 0
foreach pin $pins {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
  if { $inst eq "NULL" } {
    utl::error FLW 958 "No instance for pin $pin."
  }
  set net [[$inst findITerm [string range $pin [expr { $split + 1 }] end]] getNet]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 959 "[llength $pins] pins without access, $destroyed more wires destroyed."

# After a second such stop the make target gives up the incremental route:
# every signal wire is destroyed and all nets are routed on their guides
if { $::env(FCV_ECO_ALL_WIRES) } {
  set destroyed 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [lsearch {POWER GROUND} [$net getSigType]] >= 0 } { continue }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 961 "Whole route: $destroyed signal wires destroyed."
}

# ---------------------------------------------------------------- detailed route
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

for { set round 0 } { $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 960 "The ECO left unrouted nets."
}

# ---------------------------------------------------------------- fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Written before any extraction, which would drop the router's patches
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
