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
# The register files have a typical view only, which serves every corner.
proc read_views_liberty {corner} {
    global lib_dir build_root corner_tags macro_cells partition_cells
    set tag [dict get $corner_tags $corner]
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
        }
    }
    foreach cell $macro_cells {
        read_liberty $lib_dir/$cell.lib
    }
    foreach cell $partition_cells {
        read_liberty $build_root/$cell/views/${cell}_$corner.lib
    }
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

proc set_wire_values {} {
    global platform_dir clock_wire_layer
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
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
