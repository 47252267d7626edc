# ---------------------------------------------------------------------------
# dunnart_bce_shift.sdc
# Top-level constraints, scan shift mode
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

set_max_transition 200 [current_design]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ---- Raw resets ---------------------------------------------------------------------

# With the bypass on, the reset ports drive the distribution registers
# directly. The tester holds them while shifting, so one shift period bounds
# them, and hold does not apply.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The tester changes the resets only between shift sequences
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ---- Port budgets ---------------------------------------------------------------

source /opt/signoff/sdc.tcl

set budget  2000.0
set on_clk  [at_mean_arrival clk]
set on_ring [at_mean_arrival ring_clk]

# Functional ports keep the clock they have in functional mode
set clk_inputs   [get_ports -filter {direction == input} {fe_* rn_* be_* scan_en scan_mode}]
set clk_outputs  [get_ports -filter {direction == output} fe_*]
set ring_inputs  [get_ports ring_in*]
set ring_outputs [get_ports ring_out*]

set_input_delay  {*}$on_clk  -max $budget $clk_inputs
set_input_delay  {*}$on_clk  -min 0.0     $clk_inputs
set_output_delay {*}$on_clk  -max $budget $clk_outputs
set_output_delay {*}$on_clk  -min 0.0     $clk_outputs
set_input_delay  {*}$on_ring -max $budget $ring_inputs
set_input_delay  {*}$on_ring -min 0.0     $ring_inputs
set_output_delay {*}$on_ring -max $budget $ring_outputs
set_output_delay {*}$on_ring -min 0.0     $ring_outputs

# Scan chains 4p+3 and 21 hold ring_clk registers, the others clk
set scan_clk_inputs   {}
set scan_clk_outputs  {}
set scan_ring_inputs  {}
set scan_ring_outputs {}
for {set chain 0} {$chain < 22} {incr chain} {
    if {$chain % 4 == 3 || $chain == 21} {
        lappend scan_ring_inputs  "scan_in\[$chain\]"
        lappend scan_ring_outputs "scan_out\[$chain\]"
    } else {
        lappend scan_clk_inputs  "scan_in\[$chain\]"
        lappend scan_clk_outputs "scan_out\[$chain\]"
    }
}

set_input_delay  {*}$on_clk  -max $budget [get_ports $scan_clk_inputs]
set_input_delay  {*}$on_clk  -min 0.0     [get_ports $scan_clk_inputs]
set_output_delay {*}$on_clk  -max $budget [get_ports $scan_clk_outputs]
set_output_delay {*}$on_clk  -min 0.0     [get_ports $scan_clk_outputs]
set_input_delay  {*}$on_ring -max $budget [get_ports $scan_ring_inputs]
set_input_delay  {*}$on_ring -min 0.0     [get_ports $scan_ring_inputs]
set_output_delay {*}$on_ring -max $budget [get_ports $scan_ring_outputs]
set_output_delay {*}$on_ring -min 0.0     [get_ports $scan_ring_outputs]
