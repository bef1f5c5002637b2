# ============================================================================
# metal_eco.tcl    STATUS.ACCESS_ERROR in spare cells and metal only
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_metal_base.odb 6_metal_base.sdc
source [file join [file dirname [info script]] .. common spare_take.tcl]
source $::env(RESULTS_DIR)/6_metal_nets.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc find_register { pattern } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [regexp $pattern [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 930 "[llength $found] registers match $pattern."
  }
  return [lindex $found 0]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } { utl::error FLW 931 "[$inst getName]/$pin is on no net." }
  return [$net getName]
}

# ---------------------------------------------------------------- registers and leaves
set prdata_2  [find_register {^u_apb\.prdata\\?\[2\\?\]\$}]
set pslverr_q [find_register {^u_apb\.pslverr\$}]
set old_next  [pin_net $prdata_2 D]

# The new cells serve the APB block between its error flag and its read
# data, so the spares are taken nearest the middle of those two registers.
lassign [centre $prdata_2] x0 y0
lassign [centre $pslverr_q] x1 y1
set middle_x [expr { ($x0 + $x1) / 2 }]
set middle_y [expr { ($y0 + $y1) / 2 }]
set middle [list [expr { $middle_x / double($micron) }] [expr { $middle_y / double($micron) }]]
utl::info FLW 932 [format "Spares are taken nearest (%.1f, %.1f) um." {*}$middle]

# ---------------------------------------------------------------- tapped nets
# metal_query.py proves each candidate net equal to its signal or to its
# inverse. The candidate of the wanted polarity whose driver lies nearest
# the middle is tapped, and port nets are never tapped.
proc tap { signal polarity } {
  set best ""
  foreach candidate $::metal_nets($signal) {
    lassign $candidate name sense
    if { $sense != $polarity } { continue }
    set net [$::block findNet $name]
    if { $net eq "NULL" } { utl::error FLW 933 "Net $name of $signal is not in the database." }
    if { [llength [$net getBTerms]] } { continue }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "" } { continue }
    lassign [centre $driver] x y
    set distance [expr { abs($x - $::middle_x) + abs($y - $::middle_y) }]
    if { $best eq "" || $distance < [lindex $best 0] } { set best [list $distance $name] }
  }
  if { $best eq "" } {
    utl::error FLW 934 "No net carries [expr { $polarity ? {} : {the inverse of } }]$signal."
  }
  utl::info FLW 935 [format "%-12s %s %s, driver %.1f um from the middle" $signal \
    [expr { $polarity ? "=" : "= not" }] [lindex $best 1] [expr { [lindex $best 0] / double($::micron) }]]
  return [lindex $best 1]
}

set read_start  [tap read_start 1]
set paddr_2     [tap paddr2 1]
set upper_word  [tap upper_word 1]
set complete_n  [tap complete 0]
set pslverr_q_n [tap pslverr_q 0]
set reset_n     [tap reset_n 1]

# ---------------------------------------------------------------- chain neighbour
# The new register joins chain 9 between two flip-flops of one pclk leaf
# whose link is a plain wire, the pair nearest the spare, and takes that
# leaf. Both new links then lie in one leaf with no hold buffer to undo.
set flop [spare_nearest flop $middle]
set chain_file $::env(FCV_METAL_CHAINS)
set channel [open $chain_file]
set chain {}
while { [gets $channel line] >= 0 } {
  if { [regexp {^9\s+(\S+)} $line -> name] } { lappend chain $name }
}
close $channel
if { [llength $chain] < 2 } { utl::error FLW 936 "Chain 9 is not in $chain_file." }

lassign [centre [$block findInst $flop]] spare_x spare_y
set best ""
foreach name $chain {
  if { [$block findInst $name] eq "NULL" } { utl::error FLW 936 "$name of chain 9 is not in the database." }
}
for { set index 0 } { $index < [llength $chain] - 1 } { incr index } {
  set inst [$block findInst [lindex $chain $index]]
  set next [$block findInst [lindex $chain [expr { $index + 1 }]]]
  if { [pin_net $next SI] ne [pin_net $inst QN] || [pin_net $next CLK] ne [pin_net $inst CLK] } { continue }
  lassign [centre $inst] x y
  set distance [expr { abs($x - $spare_x) + abs($y - $spare_y) }]
  if { $best eq "" || $distance < [lindex $best 0] } { set best [list $distance $index] }
}
if { $best eq "" } { utl::error FLW 937 "Chain 9 has no plain link within one leaf." }
set position [lindex $best 1]
set neighbour [$block findInst [lindex $chain $position]]
set follower  [$block findInst [lindex $chain [expr { $position + 1 }]]]
set leaf [pin_net $neighbour CLK]
set neighbour_out [pin_net $neighbour QN]
utl::info FLW 938 [format "%s joins chain 9 after %s (%.1f um), on %s." $flop [$neighbour getName] \
  [expr { [lindex $best 0] / double($micron) }] $leaf]

# ---------------------------------------------------------------- edits
# access_error = reset_n & (error_done | access_error & !status_read), on
# the D of the spare flip-flop, whose QN gives its inverse, and read data
# bit 2 takes access_error when a STATUS read starts. Bit 2 of every other read start is 0, so the
# old next state is 0 whenever status_read is 1 and an OR is enough.
spare_begin $::env(LOG_DIR)/6_metal_edits.log

spare_take $flop access_error_n {}
spare_clock $flop $leaf
spare_connect $flop SE [pin_net $neighbour SE]
spare_connect $flop SI $neighbour_out
spare_connect [$follower getName] SI access_error_n

# A cluster holds two NOR2 cells, and an OAI21 with B on its cluster's
# tie-high net is a third, so the nearer of the two types is taken
proc take_nor { output a b } {
  set best ""
  foreach type {nor2 oai21} {
    if { [catch { spare_nearest $type $::middle } spare] } { continue }
    lassign [centre [$::block findInst $spare]] x y
    set distance [expr { abs($x - $::middle_x) + abs($y - $::middle_y) }]
    if { $best eq "" || $distance < [lindex $best 0] } { set best [list $distance $spare $type] }
  }
  if { $best eq "" } { utl::error FLW 946 "No free NOR2 or OAI21 for $output." }
  lassign $best distance spare type
  if { $type eq "nor2" } {
    spare_take $spare $output [list A $a B $b]
  } else {
    regexp {^spare_(\d+)_} $spare -> cluster
    spare_take $spare $output [list A1 $a A2 $b B spare_${cluster}_high]
  }
}

spare_take [spare_nearest nand2 $middle] status_address_n [list A $read_start B $paddr_2]
take_nor status_read status_address_n $upper_word
take_nor access_error_hold access_error_n status_read
take_nor access_error_set $complete_n $pslverr_q_n
spare_take [spare_nearest ao22 $middle] access_error_next \
  [list A1 $reset_n A2 access_error_set B1 $reset_n B2 access_error_hold]
spare_connect $flop D access_error_next

set inverter [spare_nearest inv $middle]
spare_take $inverter access_error [list A access_error_n]
set merge [spare_nearest ao22 $middle]
regexp {^spare_(\d+)_} $merge -> cluster
spare_take $merge prdata_2_next [list A1 status_read A2 access_error B1 $old_next B2 spare_${cluster}_high]
spare_connect [$prdata_2 getName] D prdata_2_next

# ---------------------------------------------------------------- records
# The chain report of the base with the new register behind its neighbour,
# for the scan checks, and the spares taken with the farthest pin that each
# one connects to: the driver of each input and the loads of its output
set channel [open $chain_file]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set channel [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach line $lines {
  puts $channel $line
  if { [regexp {^9\s+(\S+)} $line -> name] && $name eq [$neighbour getName] } {
    puts $channel "9 $flop"
  }
}
close $channel

set channel [open $::env(REPORTS_DIR)/6_metal_spares.txt w]
puts $channel [format "%-18s %-22s %-20s %10s" spare cell output farthest_um]
foreach inst [$block getInsts] {
  if { ![regexp {^spare_\d+_} [$inst getName]] || [spare_free $inst] } { continue }
  if { [string match TIE* [[$inst getMaster] getName]] } { continue }
  lassign [centre $inst] x y
  set farthest 0
  set output ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm getSigType] in {POWER GROUND} } { continue }
    if { [regexp {^spare_\d+_(low|high)$} [$net getName]] } { continue }
    if { [$iterm isOutputSignal] } { set output [$net getName] }
    foreach other [$net getITerms] {
      if { [$other getInst] eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal] } { continue }
      lassign [centre [$other getInst]] other_x other_y
      set farthest [expr { max($farthest, abs($other_x - $x) + abs($other_y - $y)) }]
    }
  }
  puts $channel [format "%-18s %-22s %-20s %10.1f" [$inst getName] [[$inst getMaster] getName] $output \
    [expr { $farthest / double($micron) }]]
}
close $channel

# ---------------------------------------------------------------- route
set route_args [list -output_drc $::env(REPORTS_DIR)/6_metal_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
spare_route {*}$route_args
if { ![design_is_routed] } {
  utl::error FLW 939 "The change left unrouted nets."
}
check_antennas -report_file $::env(REPORTS_DIR)/6_metal_antennas.log
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_metal.odb
