# ============================================================================
# eco_route.tcl    detailed route and fill of the ECO's edits
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc destroy_wire { net } {
  if { $net eq "NULL" || [$net getWire] eq "NULL" } { return 0 }
  odb::dbWire_destroy [$net getWire]
  return 1
}

proc signal_net { net } {
  return [expr { ![$net isSpecial] && [lsearch {POWER GROUND} [$net getSigType]] < 0 }]
}

# ---------------------------------------------------------------- pins split by the gcell grid
# The router writes its wires in pieces cut at the edges of its workers,
# which lie on the gcell grid. A kept piece that ends on a pin at such a
# cut, with the pin's access point across the gcell line, makes a later
# worker stop with DRT-1231, because the worker sees the pin but none of
# its access points (run top-r2-e3). The nets of such pins are routed
# again in full.
set grid [$block getGCellGrid]
set lines_x [lsort -integer -unique [$grid getGridX]]
set lines_y [lsort -integer -unique [$grid getGridY]]

proc line_between { lines from to } {
  if { $from == $to } { return 0 }
  if { $from < $to } {
    set index [lsearch -sorted -integer -bisect $lines [expr { $to - 1 }]]
    return [expr { $index >= 0 && [lindex $lines $index] >= $from }]
  }
  set index [lsearch -sorted -integer -bisect $lines $from]
  return [expr { $index >= 0 && [lindex $lines $index] > $to }]
}

proc split_pin { net } {
  set shapes {}
  foreach iterm [$net getITerms] {
    set points {}
    lassign [[$iterm getInst] getLocation] origin_x origin_y
    foreach access [$iterm getPrefAccessPoints] {
      lassign [$access getPoint] x y
      lappend points [list [expr { $origin_x + $x }] [expr { $origin_y + $y }]]
    }
    if { [llength $points] == 0 } { continue }
    foreach pair [$iterm getGeometries] {
      lassign $pair layer rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $points]
    }
  }
  if { [llength $shapes] == 0 } { return 0 }

  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set x 0
  set y 0
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } { break }
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
         || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE } {
      set layer [[$decoder getLayer] getName]
      continue
    }
    if { $op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA } {
      set via [expr { $op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia] }]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      set layers [list $bottom $top]
      set layer [expr { $layer eq $bottom ? $top : $bottom }]
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint] x y
      set layers [list $layer]
    } else {
      continue
    }
    if { [lsearch -sorted -integer $::lines_x $x] < 0 && [lsearch -sorted -integer $::lines_y $y] < 0 } { continue }
    foreach shape $shapes {
      lassign $shape shape_layer x_min y_min x_max y_max points
      if { [lsearch $layers $shape_layer] < 0 || $x < $x_min || $x > $x_max || $y < $y_min || $y > $y_max } { continue }
      set reached 0
      foreach point $points {
        lassign $point access_x access_y
        if { ![line_between $::lines_x $x $access_x] && ![line_between $::lines_y $y $access_y] } {
          set reached 1
          break
        }
      }
      if { !$reached } { return 1 }
    }
  }
  return 0
}

set split 0
foreach net [$block getNets] {
  if { ![signal_net $net] || [$net getWire] eq "NULL" } { continue }
  if { [split_pin $net] } {
    incr split [destroy_wire $net]
  }
}
utl::info FLW 962 "$split wires end on a pin across a gcell line from its access point, destroyed."

# ---------------------------------------------------------------- pins without access
# The router can still stop (DRT-1231) on a pin of a kept net. The make
# target then lists those pins in 5_4_eco_access_pins.txt, and every net
# of their instances is routed again as well.
set pin_file $::env(RESULTS_DIR)/5_4_eco_access_pins.txt
set pins {}
if { [file exists $pin_file] } {
  set channel [open $pin_file]
  set pins [lsort -unique [split [string trim [read $channel]] "\n"]]
  close $channel
}
set destroyed 0
foreach pin $pins {
  set inst [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
  if { $inst eq "NULL" } {
    utl::error FLW 958 "No instance for pin $pin."
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [signal_net $net] } { incr destroyed [destroy_wire $net] }
  }
}
utl::info FLW 959 "[llength $pins] pins without access, $destroyed more wires destroyed."

# The last resort of the make target: every signal wire is destroyed and all
# nets are routed on their guides. That is a whole route, not an ECO.
if { $::env(FCV_ECO_ALL_WIRES) } {
  set destroyed 0
  foreach net [$block getNets] {
    if { [signal_net $net] } { incr destroyed [destroy_wire $net] }
  }
  utl::warn FLW 961 "Whole route, not an ECO: $destroyed signal wires destroyed."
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
