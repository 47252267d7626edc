# ---------------------------------------------------------------------------
# route.tcl
# Global route, repair, antennas and detailed route
# ---------------------------------------------------------------------------

source flow/setup.tcl

# ---- Design ---------------------------------------------------------------

read_views_corners
read_db $build_dir/3_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# ---- Global route ---------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $report_dir/4_congestion.rpt

estimate_parasitics -global_routing
write_timing_reports 4_1_global
write_summary 4_1_global

# ---- Repair on global routes ----------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/4_congestion_repaired.rpt
global_connect

# ---- Antennas -------------------------------------------------------------

# The kit's technology file has no antenna rules, and the kit has no diode
# cell. A violation here means that the rules have changed, so the stage stops.
set antenna_violations [check_antennas -report_file $report_dir/4_antenna_global.rpt]
if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations on global routes, and no diode cell to repair them"
}

# ---- Detailed route -------------------------------------------------------

detailed_route \
    -bottom_routing_layer [lindex $routing_layers 0] \
    -top_routing_layer [lindex $routing_layers 1] \
    -output_drc $report_dir/4_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

set markers [regexp -all -line {^\s*violation type:} [read [set channel [open $report_dir/4_route_drc.rpt]]][close $channel]]
set antenna_violations [check_antennas -report_file $report_dir/4_antenna.rpt]
puts "route: $markers router markers, $antenna_violations antenna violations"

# The blockages over the register files' pins only steered the router
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[$obstruction getInstance] eq "NULL"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# ---- Reports --------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_reports 4_route
write_summary 4_route

write_db  $build_dir/4_route.odb
write_def $build_dir/4_route.def
