# ============================================================================
# fcv_slice_shift.sdc    slice constraints, scan shift mode
# ============================================================================

# ---------------------------------------------------------------- mode
# Chains shift with every clock gate held open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------- clk
create_clock -name clk -period 10000 [get_ports clk]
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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $outputs

# ---------------------------------------------------------------- ports, budgets against clk
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 4000 $inputs
set_input_delay  {*}$outside -min 10   [get_ports {poly_valid poly_data* shot_valid shot_data* cfg_* scan_in* rst_n}]
set_input_delay  {*}$outside -min -15  [get_ports flag_ready]
set_input_delay  {*}$outside -min 0    [get_ports {scan_en test_mode}]
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0    $outputs
