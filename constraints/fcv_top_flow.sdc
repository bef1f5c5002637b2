# ============================================================================
# fcv_top_flow.sdc    top constraints read by the flow
# ============================================================================

# Scan controls stay free here, so placement and repair time the shift paths
# at the core clock and fix their hold. The sign-off modes hold them by case
# analysis in fcv_top.sdc and fcv_top_shift.sdc.

# ---------------------------------------------------------------- clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------- pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold  8  [get_clocks pclk]

# ---------------------------------------------------------------- on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------- ports, drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- record streams, clk
set core [at_mean_arrival clk]
set record_inputs  [get_ports {poly_valid poly_data[*] shot_valid shot_data[*]}]
set record_outputs [get_ports {poly_ready shot_ready}]

set_input_delay  {*}$core -max 450 $record_inputs
set_input_delay  {*}$core -min 0   $record_inputs
set_output_delay {*}$core -max 450 $record_outputs
set_output_delay {*}$core -min 0   $record_outputs

# ---------------------------------------------------------------- report stream, clk
set flag_outputs [get_ports {flag_valid flag_data[*]}]

set_input_delay  {*}$core -max 500 [get_ports flag_ready]
set_input_delay  {*}$core -min 0   [get_ports flag_ready]
set_output_delay {*}$core -max 500 $flag_outputs
set_output_delay {*}$core -min 0   $flag_outputs

# ---------------------------------------------------------------- test mode
# test_mode only selects the reset bypass and opens clock gates that scan_en
# opens too. It is held at 0 here, because its reset bypass into the pclk
# domain is otherwise timed against clk; shift mode's own SDC times it at 1.
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- scan, clk chains
# Chains 0 to 7 run from the west edge straight into the slices, whose own
# budget leaves the top 600 ps, so the scan ports keep 300 ps outside.
set core_scan_inputs  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

set_input_delay  {*}$core -max 300 $core_scan_inputs
set_input_delay  {*}$core -min 0   $core_scan_inputs
set_output_delay {*}$core -max 300 $core_scan_outputs
set_output_delay {*}$core -min 0   $core_scan_outputs

# ---------------------------------------------------------------- APB, pclk
set apb [at_mean_arrival pclk]
set apb_inputs  [get_ports {psel penable pwrite paddr[*] pwdata[*] scan_in[9]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[9]}]

set_input_delay  {*}$apb -max 4000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ---------------------------------------------------------------- asynchronous resets
# Both resets assert asynchronously and release through a synchronizer in
# their own domain, so they are bounded by one period of that domain and
# have no hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

set_input_delay {*}$apb 0 [get_ports presetn]
# APB reset, bounded by one pclk period with no hold check
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ---------------------------------------------------------------- crossings
# Each crossing is bounded by one period of clk and has no hold check,
# because its capture is asynchronous to its launch. Paths between the clocks
# that are not listed here stay timed.

# ---------------------------------------------------------------- pclk to clk
# Handshake requests, each into the first stage of its synchronizer
set request_stages [get_pins {u_core_regs.u_config_request_sync.sync_stage_1*/D u_core_regs.u_read_request_sync.sync_stage_1*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to $request_stages
set_false_path -hold -from [get_clocks pclk] -to $request_stages

# CONFIG and the counter index are held while the request is up and are
# captured only once the synchronized request is seen
set request_data [get_pins {u_core_regs.cfg_tolerance*/D u_core_regs.cfg_min_shot*/D u_core_regs.read_data*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to $request_data
set_false_path -hold -from [get_clocks pclk] -to $request_data

# ---------------------------------------------------------------- clk to pclk
# Acknowledges and the core running state, each into its synchronizer
set acknowledge_stages [get_pins {u_apb.u_config_acknowledge_sync.sync_stage_1*/D u_apb.u_read_acknowledge_sync.sync_stage_1*/D u_apb.u_core_running_sync.sync_stage_1*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_stages
set_false_path -hold -from [get_clocks clk] -to $acknowledge_stages

# The counter copy is held while the acknowledge is up and is read into
# PRDATA only once the synchronized acknowledge is seen
set acknowledge_data [get_pins {u_apb.prdata*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_data
set_false_path -hold -from [get_clocks clk] -to $acknowledge_data
