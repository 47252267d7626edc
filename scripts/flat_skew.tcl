# ---------------------------------------------------------------------------
# flat_skew.tcl
# Clock arrival spread of the registers at each boundary
# ---------------------------------------------------------------------------

source scripts/flat_design.tcl

set skew_limit 50.0

# ---- Registers on each boundary -------------------------------------------

# clk registers only: the ring runs on its own clock at 10 ns. The scan pins
# carry no data in the functional mode.
set clocked {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    dict set clocked [get_full_name $pin] 1
}

proc clock_pin_of {pin} {
    set instance [get_full_name [get_property $pin instance]]
    foreach candidate [get_pins $instance/*] {
        set name [get_full_name $candidate]
        if {[dict exists $::clocked $name]} {
            return $name
        }
    }
    return ""
}

# Start points are clock pins already, end points are data pins. Ports and
# other clocks' registers drop out.
proc boundary_registers {pins} {
    set found {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[get_property $pin is_port]} {
            continue
        } elseif {[dict exists $::clocked $name]} {
            dict set found $name 1
        } elseif {[set clock_pin [clock_pin_of $pin]] ne ""} {
            dict set found $clock_pin 1
        }
    }
    dict keys $found
}

# Midway between early and late, as the port budgets count it
proc arrival {name} {
    set pin [get_pins $name]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# ---- Spread ---------------------------------------------------------------

set everything {}
dict for {instance level} $partitions {
    set top_side {}
    set inner_side {}
    foreach pin [get_pins $instance/*] {
        if {[regexp {/(clk|ring_clk|scan_\w+(\[\d+\])?)$} [get_full_name $pin]]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend top_side   {*}[boundary_registers [get_fanin -to $pin -startpoints_only]]
            lappend inner_side {*}[boundary_registers [get_fanout -from $pin -endpoints_only]]
        } else {
            lappend inner_side {*}[boundary_registers [get_fanin -to $pin -startpoints_only]]
            lappend top_side   {*}[boundary_registers [get_fanout -from $pin -endpoints_only]]
        }
    }
    set top_side   [lsort -unique $top_side]
    set inner_side [lsort -unique $inner_side]
    if {[llength $top_side] == 0 || [llength $inner_side] == 0} {
        verdict flat_skew_${instance}_ps none $skew_limit 0
        continue
    }

    set times {}
    foreach name [concat $top_side $inner_side] {
        set time [arrival $name]
        lappend times [list $time $name]
        dict set everything $name $time
    }
    set times [lsort -real -index 0 $times]
    lassign [lindex $times 0] earliest first
    lassign [lindex $times end] latest last
    puts [format "    %-9s %4d top and %4d partition registers, %.1f ps at %s to %.1f ps at %s" \
        $instance [llength $top_side] [llength $inner_side] $earliest $first $latest $last]
    set spread [expr {$latest - $earliest}]
    verdict flat_skew_${instance}_ps [format %.1f $spread] $skew_limit [expr {$spread <= $skew_limit}]
}

if {[dict size $everything] == 0} {
    verdict flat_skew_overall_ps none $skew_limit 0
} else {
    set values [dict values $everything]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    verdict flat_skew_overall_ps [format %.1f $spread] $skew_limit [expr {$spread <= $skew_limit}]
}

finish
