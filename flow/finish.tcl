# ---------------------------------------------------------------------------
# finish.tcl
# Fill and decap, final layout, netlist and reports
# ---------------------------------------------------------------------------

source flow/setup.tcl

# ---- Design ---------------------------------------------------------------

read_views_corners
read_db $build_dir/4_route.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# ---- Fill and decap -------------------------------------------------------

# Decap cells go first, so that the widest of them take the larger gaps and
# plain fill closes the rest
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies finish

# Fill can break spacing to the wires already routed, so the router checks
# the layout again and mends any marker
drt::check_drc -output_file $report_dir/5_fill_drc.rpt
set fill_markers [regexp -all -line {^\s*violation type:} [read [set channel [open $report_dir/5_fill_drc.rpt]]][close $channel]]
puts "finish: $fill_markers router markers after fill"
if {$fill_markers > 0} {
    detailed_route \
        -bottom_routing_layer [lindex $routing_layers 0] \
        -top_routing_layer [lindex $routing_layers 1] \
        -output_drc $report_dir/5_finish_drc.rpt \
        -verbose 1
}

# ---- Timing ---------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_reports 5_finish
write_summary 5_finish

# ---- Final layout ---------------------------------------------------------

write_db  $build_dir/final.odb
write_def $build_dir/final.def

write_netlist_without_fill $build_dir/final.v
