# ---------------------------------------------------------------------------
# bce_tracker.sdc
# Tracker constraints, functional mode
# ---------------------------------------------------------------------------

# Units are ps and fF, as in the ASAP7 libraries.

# ---- Clocks -----------------------------------------------------------------

set clk_period  1071.4
set ring_period 10000.0

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

# ---- Scan controls ------------------------------------------------------------

if {[info exists ::env(SIGNOFF_MODE)]} {
    # Sign-off holds the design in functional mode: no shift, no reset bypass
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} else {
    # The flow leaves the scan controls free so that the shift paths get hold
    # repair. They settle long before a capture edge, so one shift period
    # bounds them, and in the ring_clk registers they have no hold relation.
    set_max_delay 10000.0 -from [get_ports {scan_en scan_mode}]
    set_false_path -hold -from [get_ports {scan_en scan_mode}] -to [get_clocks ring_clk]
}

# ---- Derates and design rules ---------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The payload arrays have a typical view only, so their delays and their setup
# and hold checks take a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

set_max_transition 200 [current_design]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ---- Port budgets ---------------------------------------------------------------

# Ports registered on both sides of the boundary give the top 65% of the
# period outside the partition, which keeps the other 35%.
source /opt/signoff/sdc.tcl

set clk_budget  [expr {0.65 * $clk_period}]
set ring_budget [expr {0.65 * $ring_period}]
set on_clk      [at_mean_arrival clk]
set on_ring     [at_mean_arrival ring_clk]

# icount comes from the rn_icount port and prio_order and throttle go to the
# fe_ ports without a register in the top. They keep the top's port budgets
# (430 ps in, 480 ps out) plus the port buffer and about 10 um of strip.
set strip 25.0

set direct_inputs  [get_ports icount*]
set direct_outputs [get_ports {prio_order* throttle*}]

set_input_delay  {*}$on_clk -max [expr {430.0 + $strip}] $direct_inputs
set_input_delay  {*}$on_clk -min 0.0                     $direct_inputs
set_output_delay {*}$on_clk -max [expr {480.0 + $strip}] $direct_outputs
set_output_delay {*}$on_clk -min 0.0                     $direct_outputs

# clk: record, back-end events, repair, training, reset and scan
set clk_inputs  [get_ports {rst_n rec_* res_* ret_* fl_* scan_en scan_mode scan_in[0] scan_in[1] scan_in[2]}]
set clk_outputs [get_ports {rep_* up_* ready scan_out[0] scan_out[1] scan_out[2]}]

set_input_delay  {*}$on_clk -max $clk_budget $clk_inputs
set_input_delay  {*}$on_clk -min 0.0         $clk_inputs
set_output_delay {*}$on_clk -max $clk_budget $clk_outputs
set_output_delay {*}$on_clk -min 0.0         $clk_outputs

# ring_clk: ring and the ring scan chain
set ring_inputs  [get_ports {ring_rst_n ring_in* scan_in[3]}]
set ring_outputs [get_ports {ring_out* scan_out[3]}]

set_input_delay  {*}$on_ring -max $ring_budget $ring_inputs
set_input_delay  {*}$on_ring -min 0.0          $ring_inputs
set_output_delay {*}$on_ring -max $ring_budget $ring_outputs
set_output_delay {*}$on_ring -min 0.0          $ring_outputs

# ---- Clock crossings --------------------------------------------------------------

# Configuration and status cross between the clocks through a toggle
# handshake. The held words are stable for two cycles of the receiving clock
# before they are captured, as the testbench asserts at every copy, so one
# clk period bounds every crossing path. The acknowledge and the held status
# word take no core reset, so the handshake goes on through a reset and no
# held word changes outside it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
