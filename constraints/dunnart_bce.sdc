# ---------------------------------------------------------------------------
# dunnart_bce.sdc
# Top-level constraints, functional mode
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

set_max_transition 200 [current_design]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ---- Raw resets ---------------------------------------------------------------------

# rst_n and ring_rst_n are asserted asynchronously and reach only their
# synchronizers (and the bypass in scan mode). One period of their own clock
# bounds them, and hold does not apply.
set_max_delay $clk_period  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ---- Port budgets ---------------------------------------------------------------

source /opt/signoff/sdc.tcl

set on_clk  [at_mean_arrival clk]
set on_ring [at_mean_arrival ring_clk]

# clk, north edge: predictor and fetch
set fetch_inputs  [get_ports {fe_valid* fe_pc* fe_tage* fe_margin* fe_pred_taken* fe_block_id* fe_thread*}]
set fetch_outputs [get_ports {fe_conf_valid* fe_conf_high* fe_prio_order* fe_throttle* fe_ready}]

set_input_delay  {*}$on_clk -max 430.0 $fetch_inputs
set_input_delay  {*}$on_clk -min 0.0   $fetch_inputs
set_output_delay {*}$on_clk -max 480.0 $fetch_outputs
set_output_delay {*}$on_clk -min 0.0   $fetch_outputs

# clk, south edge: rename
set rename_inputs [get_ports rn_icount*]

set_input_delay  {*}$on_clk -max 430.0 $rename_inputs
set_input_delay  {*}$on_clk -min 0.0   $rename_inputs

# clk, east edge: back end
set backend_inputs [get_ports be_*]

set_input_delay  {*}$on_clk -max 590.0 $backend_inputs
set_input_delay  {*}$on_clk -min 0.0   $backend_inputs

# ring_clk, west edge: register ring
set ring_inputs  [get_ports ring_in*]
set ring_outputs [get_ports ring_out*]

set_input_delay  {*}$on_ring -max 4000.0 $ring_inputs
set_input_delay  {*}$on_ring -min 0.0    $ring_inputs
set_output_delay {*}$on_ring -max 4000.0 $ring_outputs
set_output_delay {*}$on_ring -min 0.0    $ring_outputs

# West edge: scan controls
set scan_controls [get_ports {scan_en scan_mode}]

set_input_delay  {*}$on_clk -max 430.0 $scan_controls
set_input_delay  {*}$on_clk -min 0.0   $scan_controls

# West edge: scan chains. Chains 4p+3 and 21 hold ring_clk registers, the others clk.
# The layout flow places a register of the chain's clock beside every scan
# pin, so these budgets are met by a short path in functional mode too.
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

set_input_delay  {*}$on_clk  -max 430.0 [get_ports $scan_clk_inputs]
set_input_delay  {*}$on_clk  -min 0.0   [get_ports $scan_clk_inputs]
set_output_delay {*}$on_clk  -max 480.0 [get_ports $scan_clk_outputs]
set_output_delay {*}$on_clk  -min 0.0   [get_ports $scan_clk_outputs]
set_input_delay  {*}$on_ring -max 430.0 [get_ports $scan_ring_inputs]
set_input_delay  {*}$on_ring -min 0.0   [get_ports $scan_ring_inputs]
set_output_delay {*}$on_ring -max 480.0 [get_ports $scan_ring_outputs]
set_output_delay {*}$on_ring -min 0.0   [get_ports $scan_ring_outputs]

