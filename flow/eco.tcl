# ---------------------------------------------------------------------------
# eco.tcl
# B-stepping ECO on a routed A-stepping layout
# ---------------------------------------------------------------------------

source flow/setup.tcl

set start_dir  $::env(START_ROOT)/$level
set sdc_file   [file rootname $sdc_file]_b.sdc
set eco_report $report_dir/6_eco_changes.rpt

# ---- Design ---------------------------------------------------------------

read_views_corners
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# The B rule's transition limit, from the B constraints. The flow's own
# extraction read 149.7 ps on a bank pin where sign-off's read 150.1 ps
# (Runs, run 26), so the ECO counts and repairs transitions against the
# limit less a margin of 2%, and the check at the end holds the layout to
# the limit itself.
set eco_slew_margin 2.0
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
if {![regexp {\nset_max_transition\s+([0-9.]+)\s+\[current_design\]} $sdc_text -> b_max_transition]} {
    error "eco: no set_max_transition on the design in $sdc_file"
}
set eco_max_transition [expr {$b_max_transition * (1.0 - $eco_slew_margin / 100.0)}]
set_max_transition $eco_max_transition [current_design]

set_wire_values
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ---- Misses at the B rules ------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_reports 6_eco_before

# Hold endpoints under the ECO's margin, at both corners, and pins over the
# transition and capacitance limits. The margin is zero, so that a level
# that meets the B rules is left as it is. The flat checks time every
# partition in place with the same rules.
set eco_hold_margin 0.0

set hold_endpoints [llength [find_timing_paths -path_delay min -group_path_count 100000 \
                                 -endpoint_path_count 1 -slack_max $eco_hold_margin]]
set slew_pins [sta::max_slew_violation_count]
set cap_pins  [sta::max_capacitance_violation_count]
puts "eco: before, $hold_endpoints hold endpoints under $eco_hold_margin ps, $slew_pins transitions over $eco_max_transition ps and $cap_pins capacitance misses"

# ---- Start state ----------------------------------------------------------

# Every cell's master, location and status, to tell the ECO's changes apart.
# Fill and decap are remade and not counted.
proc is_fill {inst} {
    regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
}

# ---- Repair ---------------------------------------------------------------

# Transition and capacitance first, then hold with the ECO's margin, each
# only where the A layout misses it: the repairs also pad and resize cells
# that meet the rule, which a level without misses must not see. Fill and
# decap leave no room in the rows, so they go first where a repair is due.
# Setup repair is not asked for: it stays met, and the check below stops the
# stage otherwise.
set repairs [expr {$slew_pins > 0 || $cap_pins > 0 || $hold_endpoints > 0}]
if {$repairs} {
    remove_fillers
}
global_route -start_incremental
if {$slew_pins > 0 || $cap_pins > 0} {
    repair_design
}
if {$hold_endpoints > 0} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
}

# ---- Changes --------------------------------------------------------------

set added   {}
set resized {}
set swapped {}
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_fill $inst]} {
        continue
    }
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
        lappend added $inst
        continue
    }
    set start_master [lindex [dict get $start_cells $name] 0]
    set master [[$inst getMaster] getName]
    if {$master ne $start_master} {
        # A swap keeps the function and drive and changes only the flavour
        if {[regsub {_ASAP7_75t_\w+$} $master {}] eq [regsub {_ASAP7_75t_\w+$} $start_master {}]} {
            lappend swapped $inst
        } else {
            lappend resized $inst
        }
    }
}
set removed 0
foreach name [dict keys $start_cells] {
    incr removed [expr {![dict exists $present $name]}]
}
set changed [expr {[llength $added] + [llength $resized] + [llength $swapped]}]
puts "eco: [llength $added] added, [llength $resized] resized, [llength $swapped] swapped, $removed removed"

# ---- Placement and routing of the changes ---------------------------------

set moved {}
if {$changed > 0} {
    # Only the new cells may move: the start cells, resized ones too, keep
    # their places.
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
            if {[$inst getLocation] ne [lindex [dict get $start_cells $name] 1]} {
                lappend moved $inst
            }
        }
    }
    check_placement -verbose

    # Nets whose pins changed lose their wires and are routed again
    set touched [dict create]
    foreach inst [concat $added $resized $swapped $moved] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $report_dir/6_eco_congestion.rpt
    puts "eco: [dict size $touched] nets routed again"

    detailed_route \
        -bottom_routing_layer [lindex $routing_layers 0] \
        -top_routing_layer [lindex $routing_layers 1] \
        -output_drc $report_dir/6_eco_route_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1

    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    check_supplies eco

    drt::check_drc -output_file $report_dir/6_eco_fill_drc.rpt
    set markers [regexp -all -line {^\s*violation type:} [read [set channel [open $report_dir/6_eco_fill_drc.rpt]]][close $channel]]
    puts "eco: $markers router markers after fill"
    if {$markers > 0} {
        detailed_route \
            -bottom_routing_layer [lindex $routing_layers 0] \
            -top_routing_layer [lindex $routing_layers 1] \
            -output_drc $report_dir/6_eco_finish_drc.rpt \
            -verbose 1
    }
} else {
    global_route -end_incremental
    if {$repairs} {
        filler_placement $fill_cells
        global_connect
    }
}

# ---- Timing ---------------------------------------------------------------

set_max_transition $b_max_transition [current_design]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_reports 6_eco
write_summary 6_eco

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_pins [sta::max_slew_violation_count]
set cap_pins  [sta::max_capacitance_violation_count]

set channel [open $eco_report w]
foreach {key value} [list \
    level          $level \
    start          $start_dir/final.odb \
    start_cells    [dict size $start_cells] \
    added          [llength $added] \
    resized        [llength $resized] \
    swapped        [llength $swapped] \
    moved          [llength $moved] \
    removed        $removed \
    setup_wns_ps   [format %.1f $setup_wns] \
    hold_wns_ps    [format %.1f $hold_wns] \
    slew_misses    $slew_pins \
    cap_misses     $cap_pins] {
    puts $channel [format "%-14s %s" $key $value]
}
foreach {kind list} [list added $added resized $resized swapped $swapped moved $moved] {
    foreach inst $list {
        puts $channel [format "%-8s %s %s" $kind [$inst getName] [[$inst getMaster] getName]]
    }
}
close $channel

if {$setup_wns < 0 || $hold_wns < 0 || $slew_pins > 0 || $cap_pins > 0} {
    error "eco: setup $setup_wns ps, hold $hold_wns ps, $slew_pins transition and $cap_pins capacitance misses after the ECO"
}

# ---- B layout -------------------------------------------------------------

write_db  $build_dir/final.odb
write_def $build_dir/final.def

write_netlist_without_fill $build_dir/final.v
