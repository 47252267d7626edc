# ---------------------------------------------------------------------------
# cell_growth.tcl
# Cells added between synthesis and the routed layout
# ---------------------------------------------------------------------------

set build_root   [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set report_file  [expr {[info exists ::env(GROWTH_REPORT)] ? $::env(GROWTH_REPORT) : "$build_root/units/growth.txt"}]
set platform_dir $::env(PLATFORM_DIR)

set levels     {bce_bank bce_tracker dunnart_bce}
set partitions {bce_bank bce_tracker}

# ---- Kinds ----------------------------------------------------------------

# Cells as placed are counted as by the layout figures: fill, decap, taps and
# ties are left out. Flops and clock gates are known by their masters, the
# cells that the layout adds by the names that its steps give them, and the
# rest keep the names of the synthesized netlist.
set kinds {
    scan_flops   "Scan flops (SDFH)"
    plain_flops  "Plain flops"
    scan_ports   "Scan port registers"
    clock_gates  "Clock gates"
    logic        "Synthesized logic"
    clock_tree   "Clock tree buffers"
    port_buffers "Port buffers"
    hold         "Hold buffers"
    design_fix   "Slew and length repair buffers"
    timing_fix   "Setup repair buffers"
    remapped     "Remapped gates"
    other        "Other added cells"
}

# The first rule that matches the instance or master name gives the kind
set rules {
    instance {^scan_(in|out)_register_[0-9]+$}                           scan_ports
    master   {^SDF}                                                      scan_flops
    master   {^DFF}                                                      plain_flops
    master   {^ICG}                                                      clock_gates
    instance {^(clkbuf_|clkload)}                                        clock_tree
    instance {^(input|output)[0-9]+$}                                    port_buffers
    instance {^hold[0-9]+$}                                              hold
    instance {^(load_slew|max_length|max_cap|wire|split|fanout)[0-9]+$}  design_fix
    instance {^rebuffer[0-9]+$}                                          timing_fix
    instance {^remap[0-9]+$}                                             remapped
    instance {^_[0-9]+_$|[$./\\]}                                        logic
}

proc kind_of {inst_name master_name} {
    foreach {field pattern kind} $::rules {
        set name [expr {$field eq "instance" ? $inst_name : $master_name}]
        if {[regexp $pattern $name]} {
            return $kind
        }
    }
    return other
}

# ---- Synthesized netlist --------------------------------------------------

# Standard cells and flops of the level's own netlist, from its text
proc synthesized {level} {
    global build_root
    set file $build_root/$level/synth.v
    if {![file readable $file]} {
        error "$file not found"
    }
    set cells 0
    set flops 0
    set netlist [open $file]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s+(\S+_ASAP7_75t_(R|L|SL))\s} $line -> master]} {
            incr cells
            if {[regexp {^(DFF|SDF)} $master]} {
                incr flops
            }
        }
    }
    close $netlist
    return [list $cells $flops]
}

# ---- Routed layout --------------------------------------------------------

proc placed {level} {
    global platform_dir build_root partitions kinds

    # Each level goes into a cleared database, which only the layout tool
    # survives (OpenROAD 26Q2 crashes in ord::clear)
    ord::clear
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach size {128x64 64x64} {
        read_lef $platform_dir/lef/fakeregfile_$size.lef
    }
    set views {}
    if {$level ni $partitions} {
        set views [lmap partition $partitions {string cat $build_root/$partition/views/$partition.lef}]
    }
    set def_file $build_root/$level/final.def
    foreach file [concat $views $def_file] {
        if {![file readable $file]} {
            error "$file not found"
        }
    }
    foreach file $views {
        read_lef $file
    }
    read_def $def_file

    set counts [dict create]
    foreach {kind label} $kinds {
        dict set counts $kind 0
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL|TIE)} $master]} {
            continue
        }
        dict incr counts [kind_of [$inst getName] $master]
    }
    return $counts
}

# ---- Measurement ----------------------------------------------------------

set failures 0
set measured {}
foreach level $levels {
    if {[catch {
        lassign [synthesized $level] synth_cells synth_flops
        set counts [placed $level]
    } reason]} {
        puts "FAIL cell_growth.$level not measured, $reason"
        incr failures
        continue
    }
    set total 0
    set kept 0
    foreach {kind label} $kinds {
        incr total [dict get $counts $kind]
        if {$kind in {scan_flops plain_flops clock_gates logic}} {
            incr kept [dict get $counts $kind]
        }
    }
    dict set counts synth_cells $synth_cells
    dict set counts synth_flops $synth_flops
    dict set counts placed      $total
    dict set counts removed     [expr {$synth_cells - $kept}]
    dict set counts growth      [format "%+.1f%%" [expr {100.0 * ($total - $synth_cells) / $synth_cells}]]
    dict set measured $level $counts
    puts [format "PASS cell_growth.%-12s %6d synthesized, %6d placed, %s" $level $synth_cells $total \
        [dict get $counts growth]]
}

# ---- Report ---------------------------------------------------------------

proc row {report label key} {
    global levels measured
    set values [lmap level $levels {
        expr {[dict exists $measured $level] ? [dict get $measured $level $key] : "-"}
    }]
    puts $report [format "%-36s %12s %12s %12s" $label {*}$values]
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Cells from synthesis to the routed layout"
puts $report ""
puts $report [format "%-36s %12s %12s %12s" Kind {*}$levels]
row $report "Synthesized standard cells" synth_cells
row $report "of them flops" synth_flops
puts $report ""
foreach {kind label} $kinds {
    row $report $label $kind
}
row $report "Cells as placed" placed
row $report "Synthesized cells removed" removed
row $report "Growth from synthesis" growth
close $report

if {$failures > 0} {
    puts "cell_growth: $failures levels not measured"
    exit 1
}
puts "cell_growth: written to $report_file"
