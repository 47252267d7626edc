# ---------------------------------------------------------------------------
# handoff.tcl
# Hand-off views of one routed level
# ---------------------------------------------------------------------------

source flow/setup.tcl

set view        $::env(VIEW)
set sdc         $::env(SDC)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir    $::env(WORK_DIR)
file mkdir $handoff_dir $work_dir

# The session's own logs go to the work folder, so the routed build is
# only read
set report_dir $work_dir

# A view is written under a temporary name and renamed once it is complete,
# so a session that stops halfway leaves no file that looks finished
proc deliver {partial name pattern} {
    set file $::handoff_dir/$name
    if {![file exists $partial] || [file size $partial] == 0} {
        error "$name was not written"
    }
    set channel [open $partial]
    set head [read $channel 200000]
    close $channel
    if {![regexp -line -- $pattern $head]} {
        error "$name does not hold '$pattern'"
    }
    file rename -force $partial $file
    puts "handoff: wrote $file"
}

# ---- Design ---------------------------------------------------------------

set corner [expr {$view eq "timing" ? $::env(CORNER) : "slow"}]
read_views_liberty $corner
read_db $build_dir/final.odb
set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# ---- Constraints by mode --------------------------------------------------

# The mode's constraints as the timer holds them, with the port budgets
# resolved against this layout's clock arrival
if {$view eq "constraints"} {
    set mode $::env(MODE)
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $work_dir/${level}_$mode.sdc
    deliver $work_dir/${level}_$mode.sdc ${level}_$mode.sdc {^create_clock }
    exit
}

# ---- Timing view ----------------------------------------------------------

set view_sdc $work_dir/${level}_view_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join [view_constraint_lines $sdc] "\n"]
close $channel
read_constraints $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner $work_dir/${level}_$corner.lib
deliver $work_dir/${level}_$corner.lib ${level}_$corner.lib "^\\s*cell\\s*\\(\"?$level\"?\\)"

if {$corner ne "slow"} {
    exit
}

# ---- Abstract and netlist -------------------------------------------------

write_abstract_lef -bloat_occupied_layers $work_dir/$level.lef
deliver $work_dir/$level.lef $level.lef "^MACRO $level\$"

# Power pins are left out
write_netlist_without_fill $work_dir/$level.v
deliver $work_dir/$level.v $level.v "^module $level\\M"
