# ---------------------------------------------------------------------------
# setup.tcl
# Kit, libraries and level settings for every stage
# ---------------------------------------------------------------------------

set level        $::env(LEVEL)
set build_root   [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set build_dir    $build_root/$level
set report_dir   $build_dir/reports
set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM

file mkdir $report_dir
set_thread_count 4

source flow/settings/$level.tcl

# ---- Kit views ------------------------------------------------------------

set corner_tags {slow SS typical TT fast FF}

proc read_views_lef {} {
    global platform_dir build_root macro_cells partition_cells
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach cell $macro_cells {
        read_lef $platform_dir/lef/$cell.lef
    }
    foreach cell $partition_cells {
        read_lef $build_root/$cell/views/$cell.lef
    }
}

# The first file read sets the units (ps, fF), so standard cells go first.
# One library stands in the kit under two file names, so the name that the
# platform uses, the earlier, is read alone. The register files have a
# typical view only, which serves every corner.
proc read_views_liberty {corner {scene ""}} {
    global lib_dir build_root corner_tags macro_cells partition_cells
    set tag [dict get $corner_tags $corner]
    set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            read_liberty {*}$options [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
        }
    }
    foreach cell $macro_cells {
        read_liberty {*}$options $lib_dir/$cell.lib
    }
    foreach cell $partition_cells {
        read_liberty {*}$options $build_root/$cell/views/${cell}_$corner.lib
    }
}

# Setup is repaired at the slow corner and hold at the fast one, so the
# stages from the clock tree on time both in one session
proc read_views_corners {} {
    define_corners slow fast
    read_views_liberty slow slow
    read_views_liberty fast fast
}

# ---- Constraints ----------------------------------------------------------

# A constraint that matches nothing only warns in the timer, so its messages
# are caught here and turned into an error.
proc read_constraints {file} {
    tee -variable ::sdc_messages [list read_sdc $file]
    set text $::sdc_messages
    set channel [open $::report_dir/read_sdc.log w]
    puts $channel $text
    close $channel
    set misses [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)} $text]
    if {$misses > 0} {
        error "$file: $misses constraints match nothing, see $::report_dir/read_sdc.log"
    }
}

# Repair adds no flops without a scan twin, no clock gates and no latches.
# It also uses no SLVT cells, to keep their share of the cells under 25%.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL* *_ASAP7_75t_SL}

# Widest first, decap ahead of plain fill. Each threshold voltage has its
# own implant, and a gap takes fill of its neighbours' flavour.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

proc set_wire_values {} {
    global platform_dir clock_wire_layer
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
}

# ---- Files shared by the stages ---------------------------------------------

# Fill, decap and taps have no timing view, so the netlist writer cannot
# leave them out by library cell. They have no pins either, and their
# one-line instances are dropped from the text.
proc write_netlist_without_fill {file} {
    write_verilog $file.with_fill
    set channel [open $file.with_fill]
    set text [read $channel]
    close $channel
    set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+\s+\S+\s*\(\);\s*$}]
    set channel [open $file w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    file delete $file.with_fill
}

# Constraints for a timing view: the port driver would be counted into every
# arc, so set_driving_cell is left out. A B-stepping file sources the
# A-stepping's beside it, which is copied in its place.
proc view_constraint_lines {file} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]} $line -> name]} {
            lappend kept {*}[view_constraint_lines [file join [file dirname $file] $name]]
        } elseif {![regexp {^\s*set_driving_cell\M} $line]} {
            lappend kept $line
        }
    }
    return $kept
}

# ---- Checks shared by the stages ------------------------------------------

proc check_constrained {stage} {
    set file $::report_dir/${stage}_check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $file
    set text [read [set channel [open $file]]][close $channel]
    if {[regexp -line {^Warning: .*} $text line]} {
        error "$stage: $line See $file."
    }
}

proc check_supplies {stage args} {
    set block [ord::get_db_block]
    set floating 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr floating
            }
        }
    }
    if {$floating > 0} {
        error "$stage: $floating supply pins of cells reach no supply net"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args -error_file $::report_dir/${stage}_grid_$net.rpt
    }
}

# ---- Stage summary --------------------------------------------------------

# Cells exclude fill, decap, taps and ties. Hold buffers are the cells that
# hold repair named.
proc write_summary {stage} {
    global level die_width die_height report_dir
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set cell_area 0.0
    set hold_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set name [$master getName]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match TAPCELL* $name]} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {![regexp {^(FILLER|DECAP|TIE)} $name]} {
            incr cells
            incr slvt [string match *_SL $name]
            set cell_area [expr {$cell_area + $area}]
            if {[string match hold* [$inst getName]]} {
                set hold_area [expr {$hold_area + $area}]
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set lines [list \
        level           $level \
        stage           $stage \
        die_um          [format "%.3f x %.3f" $die_width $die_height] \
        cells           $cells \
        slvt_share_pct  [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]] \
        cell_area_um2   [format %.1f $cell_area] \
        hold_area_pct   [format %.1f [expr {100.0 * $hold_area / max($cell_area, 1e-9)}]] \
        tap_area_um2    [format %.1f $tap_area] \
        macro_area_um2  [format %.1f $macro_area] \
        utilization_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
        setup_wns_ps    [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
        setup_tns_ps    [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
        hold_wns_ps     [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    ]
    set channel [open $report_dir/${stage}_summary.rpt w]
    foreach {key value} $lines {
        puts $channel [format "%-22s %s" $key $value]
    }
    close $channel
    puts [read [set channel [open $report_dir/${stage}_summary.rpt]]][close $channel]
}

proc write_timing_reports {stage} {
    global report_dir
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1 > $report_dir/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1 > $report_dir/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.rpt

    # Partition clock pins count with the tree inside the partition's view
    report_clock_skew -include_internal_latency -digits 1 > $report_dir/${stage}_skew.rpt
    report_clock_skew -hold -include_internal_latency -digits 1 >> $report_dir/${stage}_skew.rpt
}
