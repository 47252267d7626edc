# ---------------------------------------------------------------------------
# flat_timing.tcl
# Setup and hold across the partition boundaries
# ---------------------------------------------------------------------------

source scripts/flat_design.tcl

# ---- Worst slack ----------------------------------------------------------

# The timer gives a huge slack where a corner has no paths at all
proc slack_figure {name side} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {abs($slack) > 1e6} {
        verdict $name none 0 0
    } else {
        verdict $name [format %.1f $slack] 0 [expr {$slack >= 0}]
    }
}
slack_figure flat_setup_slack_${corner}_ps max
slack_figure flat_hold_slack_${corner}_ps min

# ---- Paths across the boundaries ------------------------------------------

# The worst path through the data pins of each partition. Clock pins lead
# into the trees, not into boundary paths.
set report $out_dir/flat_timing_$corner.rpt
file delete $report
foreach {side label} {max setup min hold} {
    set worst {}
    dict for {instance level} $partitions {
        set pins [get_pins [lsearch -all -inline -not -regexp [lmap pin [get_pins $instance/*] {get_full_name $pin}] {/(clk|ring_clk)$}]]
        set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            puts "    $label $instance: no path"
            continue
        }
        set end [lindex [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0 1]
        set slack [get_property $end slack]
        puts [format "    %-5s %-9s %8.1f ps  %s -> %s" $label $instance $slack \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        lappend worst $slack
        report_checks -path_delay $side -through $pins -group_path_count 1 \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
    }
    if {[llength $worst] < [dict size $partitions]} {
        verdict flat_boundary_${label}_slack_${corner}_ps none 0 0
    } else {
        set figure [tcl::mathfunc::min {*}$worst]
        verdict flat_boundary_${label}_slack_${corner}_ps [format %.1f $figure] 0 [expr {$figure >= 0}]
    }
}

finish
