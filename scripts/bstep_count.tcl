# ---------------------------------------------------------------------------
# bstep_count.tcl
# B-stepping hold and transition repairs per partition
# ---------------------------------------------------------------------------

# ---- B-stepping rules -----------------------------------------------------

set hold_uncertainty_a 5.0
set hold_uncertainty_b 10.0
set transition_limit   150.0
set change_share       0.04

# On the B-stepping's own layouts the repairs are done, so each count must be zero
if {[info exists ::env(BSTEP_SHARE)] && $::env(BSTEP_SHARE) ne ""} {
    set change_share $::env(BSTEP_SHARE)
}

if {[info exists ::env(CASE_SETTINGS)] && $::env(CASE_SETTINGS) ne ""} {
    source $::env(CASE_SETTINGS)
}

source scripts/flat_design.tcl

# The last corner of the list adds up the counts of all of them
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]

# ---- Partitions -----------------------------------------------------------

# Every bank shares one master, so a repair in any copy lands in all four,
# and the bank counts each pin once by its name inside the bank.
proc partition_of {name} {
    foreach {instance level} $::partitions {
        if {[string match $instance/* $name]} {
            return [list $level [string range $name [string length $instance/] end]]
        }
    }
    list $::top $name
}

# Instances of the netlist: cells and macros, without fill, decap and taps
set levels [lsort -unique [concat [dict values $partitions] $top]]
set instances [dict create $top [expr {[llength [get_cells *]] - [dict size $partitions]}]]
foreach {instance level} $partitions {
    dict set instances $level [llength [get_cells $instance/*]]
}

# Endpoints with hold checks, by level and copy
set endpoints {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set name [get_full_name $pin]
    set owner $top
    foreach instance [dict keys $partitions] {
        if {[string match $instance/* $name]} {
            set owner $instance
        }
    }
    dict lappend endpoints $owner $pin
}

# ---- Hold -----------------------------------------------------------------

proc worst_hold {pins} {
    set ends [find_timing_paths -path_delay min -to $pins -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return ""
    }
    tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]
}

# Worst hold slack of each level at both uncertainties, over all its copies
set worst {}
foreach uncertainty [list $hold_uncertainty_a $hold_uncertainty_b] {
    set_clock_uncertainty -hold $uncertainty [all_clocks]
    dict for {owner pins} $endpoints {
        set level [expr {$owner eq $top ? $top : [dict get $partitions $owner]}]
        set slack [worst_hold $pins]
        if {$slack ne ""} {
            dict lappend worst $level,$uncertainty $slack
        }
    }
}

# Hold violations at the B-stepping uncertainty, which stays set from here
set failing {}
foreach level $levels {
    dict set failing $level {}
}
set ends [find_timing_paths -path_delay min -slack_max 0 -endpoint_path_count 1 -group_path_count 1000000]
foreach end $ends {
    if {[get_property $end slack] < 0} {
        lassign [partition_of [get_full_name [get_property $end endpoint]]] level local
        dict lappend failing $level $local
    }
}

# ---- Transition -----------------------------------------------------------

# Pins of the clock trees are counted apart: the trees are frozen, so no
# repair may touch them. The walk from the clock ports stops at the
# partitions' clock pins, so it starts again there.
set clock_network {}
set clock_sources [get_ports {clk ring_clk}]
foreach instance [dict keys $partitions] {
    lappend clock_sources {*}[get_pins [list $instance/clk $instance/ring_clk]]
}
foreach pin [get_fanout -from $clock_sources] {
    dict set clock_network [get_full_name $pin] 1
}

set_max_transition $transition_limit [current_design]
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set slow_pins {}
set slow_clock_pins {}
foreach level $levels {
    dict set slow_pins $level {}
    dict set slow_clock_pins $level {}
}
set parsed 0
foreach line [split $slew_report "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> name]} {
        incr parsed
        lassign [partition_of $name] level local
        if {[dict exists $clock_network $name]} {
            dict lappend slow_clock_pins $level $local
        } else {
            dict lappend slow_pins $level $local
        }
    }
}
set transition_readable [expr {$parsed == [sta::max_slew_violation_count]}]

# ---- Counts at this corner ------------------------------------------------

set tally {}
foreach level $levels {
    set budget [expr {int($change_share * [dict get $instances $level])}]
    set hold_pins  [lsort -unique [dict get $failing $level]]
    set slew_pins  [lsort -unique [dict get $slow_pins $level]]
    set clock_pins [lsort -unique [dict get $slow_clock_pins $level]]
    dict set tally $level [list $hold_pins $slew_pins]

    verdict bstep_hold_endpoints_${level}_$corner [llength $hold_pins] $budget [expr {[llength $hold_pins] <= $budget}]
    if {$transition_readable} {
        verdict bstep_transition_pins_${level}_$corner [llength $slew_pins] $budget [expr {[llength $slew_pins] <= $budget}]
        verdict bstep_clock_transition_pins_${level}_$corner [llength $clock_pins] 0 [expr {[llength $clock_pins] == 0}]
    } else {
        verdict bstep_transition_pins_${level}_$corner unread $budget 0
    }

    # Raising the hold uncertainty lowers every hold slack by the same
    # amount, so the A-stepping closure must keep that much above zero for
    # the ECO to need no hold buffer at all
    if {![dict exists $worst $level,$hold_uncertainty_a] || ![dict exists $worst $level,$hold_uncertainty_b]} {
        verdict bstep_hold_margin_${level}_${corner}_ps none 0 0
        continue
    }
    set slack_a [tcl::mathfunc::min {*}[dict get $worst $level,$hold_uncertainty_a]]
    set slack_b [tcl::mathfunc::min {*}[dict get $worst $level,$hold_uncertainty_b]]
    set margin  [expr {$slack_a - $slack_b}]
    puts [format "    %-12s %s: %6d instances, budget %4d, worst hold %.1f ps at %.0f ps and %.1f ps at %.0f ps, margin %.1f ps" \
        $level $corner [dict get $instances $level] $budget \
        $slack_a $hold_uncertainty_a $slack_b $hold_uncertainty_b $margin]
    verdict bstep_hold_margin_${level}_${corner}_ps [format %.1f $slack_a] [format %.1f $margin] [expr {$slack_a >= $margin}]
}

set channel [open $out_dir/bstep_$corner.tally w]
puts $channel $tally
close $channel

# ---- Repairs over all corners ---------------------------------------------

# One buffer for each endpoint that fails hold at any corner, and one for
# each pin over the transition limit, which bounds what sizing would change
if {$corner eq [lindex $corners end]} {
    set merged {}
    foreach other $corners {
        set file $out_dir/bstep_$other.tally
        if {![file readable $file]} {
            verdict bstep_tally_$other missing present 0
            continue
        }
        set channel [open $file]
        dict for {level counts} [read $channel] {
            lassign $counts hold_pins slew_pins
            dict lappend merged $level,hold {*}$hold_pins
            dict lappend merged $level,slew {*}$slew_pins
        }
        close $channel
    }
    foreach level $levels {
        set budget [expr {int($change_share * [dict get $instances $level])}]
        set hold_count 0
        set slew_count 0
        if {[dict exists $merged $level,hold]} {
            set hold_count [llength [lsort -unique [dict get $merged $level,hold]]]
        }
        if {[dict exists $merged $level,slew]} {
            set slew_count [llength [lsort -unique [dict get $merged $level,slew]]]
        }
        set added [expr {$hold_count + $slew_count}]
        puts [format "    %-12s %d hold buffers and %d transition repairs over %s, budget %d (%.0f%% of %d), leaving %d" \
            $level $hold_count $slew_count [join $corners " and "] $budget [expr {100 * $change_share}] \
            [dict get $instances $level] [expr {$budget - $added}]]
        verdict bstep_changes_$level $added $budget [expr {$added <= $budget}]
    }
}

finish
