# ============================================================================
# fcv_slice_flow.sdc    slice constraints read by the flow
# ============================================================================

# Scan controls stay free here, so placement and repair time the shift paths
# at the core clock and fix their hold. The sign-off modes hold them by case
# analysis in fcv_slice.sdc and fcv_slice_shift.sdc.

# ---------------------------------------------------------------- clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------- on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------- ports, drive and load
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

# Every input, clk too, is driven from a spine register of the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $outputs

# ---------------------------------------------------------------- ports, budgets against clk
# The top keeps 600 ps of each boundary path and the slice 400 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 600 $inputs
set_output_delay {*}$outside -max 600 $outputs
set_output_delay {*}$outside -min 0   $outputs

# ---------------------------------------------------------------- ports, hold budget
# The minimum input delays are the earliest arrivals that the top
# guarantees at FF against the slice's mean register arrival (integration
# notes, section 2). flag_ready arrives ahead of that mean.
set_input_delay  {*}$outside -min 10  [get_ports {poly_valid poly_data* shot_valid shot_data* cfg_* scan_in* rst_n}]
set_input_delay  {*}$outside -min -15 [get_ports flag_ready]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en test_mode}]
