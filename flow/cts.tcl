# ---------------------------------------------------------------------------
# cts.tcl
# Clock trees, timing repair and legal placement
# ---------------------------------------------------------------------------

source flow/setup.tcl

# ---- Design ---------------------------------------------------------------

read_views_corners
read_db $build_dir/2_place.odb
read_constraints $sdc_file
set_wire_values
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# ---- Clock trees ----------------------------------------------------------

# Extra options of the tree builder come from the make include
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]

estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$tree_options

report_clock_skew -digits 1 > $report_dir/3_cts_tree.rpt
report_clock_skew -hold -digits 1 >> $report_dir/3_cts_tree.rpt

# ---- Timing repair --------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which only the
# built tree gives, so the constraints are read again
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# ---- Legal placement ------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies cts

# ---- Reports --------------------------------------------------------------

estimate_parasitics -placement
write_timing_reports 3_cts
write_summary 3_cts

write_db  $build_dir/3_cts.odb
write_def $build_dir/3_cts.def
