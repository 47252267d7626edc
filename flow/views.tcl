# ---------------------------------------------------------------------------
# views.tcl
# Abstract and timing view of a routed partition
# ---------------------------------------------------------------------------

source flow/setup.tcl

set corner   $::env(CORNER)

# The B-stepping's views are written from its own constraints
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "b"} {
    set sdc_file [file rootname $sdc_file]_b.sdc
}
set view_dir $build_dir/views
file mkdir $view_dir

# ---- Design at one corner -------------------------------------------------

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
read_views_liberty $corner
read_db $build_dir/final.odb
set ::clock_tree_built 1

set channel [open $view_dir/view_$corner.sdc w]
puts $channel [join [view_constraint_lines $sdc_file] "\n"]
close $channel
read_constraints $view_dir/view_$corner.sdc
set_propagated_clock [all_clocks]

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# ---- Views ----------------------------------------------------------------

write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
