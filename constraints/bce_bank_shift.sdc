# ---------------------------------------------------------------------------
# bce_bank_shift.sdc
# Counter bank constraints, scan shift mode
# ---------------------------------------------------------------------------

# Units are ps and fF, as in the ASAP7 libraries.

# ---- Clocks -----------------------------------------------------------------

# The tester runs both clocks at 10 ns while shifting
set shift_period 10000.0

create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

# ---- Scan controls ------------------------------------------------------------

# Shift: scan enable and reset bypass on
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# ---- Derates and design rules ---------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so their delays and their setup
# and hold checks take a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

set_max_transition 200 [current_design]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ---- Port budgets ---------------------------------------------------------------

source /opt/signoff/sdc.tcl

set budget  [expr {0.65 * $shift_period}]
set on_clk  [at_mean_arrival clk]
set on_ring [at_mean_arrival ring_clk]

# clk chains and the other clk ports
set clk_inputs  [get_ports {rst_n lk_valid* lk_index* lk_tage* lk_margin* up_valid* up_index* up_reset* scan_in[0] scan_in[1] scan_in[2]}]
set clk_outputs [get_ports {lk_high* ready scan_out[0] scan_out[1] scan_out[2]}]

set_input_delay  {*}$on_clk -max $budget $clk_inputs
set_input_delay  {*}$on_clk -min 0.0     $clk_inputs
set_output_delay {*}$on_clk -max $budget $clk_outputs
set_output_delay {*}$on_clk -min 0.0     $clk_outputs

# ring_clk chain and the ring ports
set ring_inputs  [get_ports {ring_rst_n ring_node* ring_in* scan_in[3]}]
set ring_outputs [get_ports {ring_out* scan_out[3]}]

set_input_delay  {*}$on_ring -max $budget $ring_inputs
set_input_delay  {*}$on_ring -min 0.0     $ring_inputs
set_output_delay {*}$on_ring -max $budget $ring_outputs
set_output_delay {*}$on_ring -min 0.0     $ring_outputs

# ---- Clock crossings --------------------------------------------------------------

# The chains never mix clocks, so crossing paths carry functional data that
# shifting does not capture. They keep a bound of one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
