# ---------------------------------------------------------------------------
# flat_design.tcl
# Whole routed hierarchy at one corner, for timing
# ---------------------------------------------------------------------------

set build_root   [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set spef_root    [expr {[info exists ::env(SPEF_ROOT)] ? $::env(SPEF_ROOT) : $build_root}]
set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set corner       $::env(CORNER)
set out_dir      $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count 4

set top        dunnart_bce
set partitions {u_bank0 bce_bank u_bank1 bce_bank u_tracker bce_tracker u_bank2 bce_bank u_bank3 bce_bank}
set macros     {fakeregfile_128x64 fakeregfile_64x64}

# A figure that cannot be measured fails, and the script goes on to print
# the rest
set failures 0
proc verdict {name figure limit passed} {
    if {$passed} {
        puts "PASS $name $figure"
    } else {
        puts "FAIL $name $figure $limit"
        incr ::failures
    }
}
proc finish {} {
    if {$::failures > 0} {
        puts "$::failures failed"
        exit 1
    }
    exit 0
}

proc require_file {path} {
    if {![file readable $path]} {
        puts "FAIL missing_file $path present"
        exit 1
    }
    return $path
}

# ---- Libraries ------------------------------------------------------------

# Standard cells first, because the first file sets the units. Only the
# register files are read as black boxes: the partitions come from their
# netlists.
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
    }
}
foreach cell $macros {
    read_liberty [require_file $lib_dir/$cell.lib]
}

# ---- Netlists -------------------------------------------------------------

foreach level [lsort -unique [concat [dict values $partitions] $top]] {
    read_verilog [require_file $build_root/$level/final.v]
}
link_design $top

# ---- Parasitics -----------------------------------------------------------

dict for {instance level} $partitions {
    read_spef -path $instance [require_file $spef_root/$level/spef/${level}_$corner.spef]
}
read_spef [require_file $spef_root/$top/spef/${top}_$corner.spef]

# ---- Annotation -----------------------------------------------------------

# Unused macro outputs and adder carries drive no load and have no net in
# the parasitics. A driver with loads and no parasitics means that a file
# did not match its netlist.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
if {![regexp {Found \d+ unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    verdict unannotated_drivers_$corner unread 0 0
} else {
    foreach line [split $annotation "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> name] && [llength [get_pins -of_objects [get_nets -of_objects [get_pins $name]]]] > 1} {
            incr bare
        }
    }
    incr bare $partial
    verdict unannotated_drivers_$corner $bare 0 [expr {$bare == 0}]
}

# ---- Constraints ----------------------------------------------------------

# The top's functional constraints, with the tree built, of the A-stepping
# or, with SDC_SUFFIX=_b, of the B-stepping. SIGNOFF_MODE takes the
# functional branch, in which case analysis holds scan off.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set sdc_suffix [expr {[info exists ::env(SDC_SUFFIX)] ? $::env(SDC_SUFFIX) : ""}]
read_sdc [require_file constraints/$top$sdc_suffix.sdc]

# The top's constraints cannot name what lies inside the partitions: the
# register files' typical-only derate and the clock-domain crossings. Those
# lines are taken from each partition's own constraints, with the periods
# they use, so the flat session stays in step with them.
set inner_sdc $out_dir/partitions_$corner.sdc
set channel [open $inner_sdc w]
foreach level [lsort -unique [dict values $partitions]] {
    set source [open [require_file constraints/$level.sdc]]
    foreach line [split [read $source] "\n"] {
        if {[regexp {^set (clk|ring)_period\M} $line]
            || [regexp {^set_timing_derate .*get_lib_cells} $line]
            || [regexp {^set_(max_delay|false_path) .*-from \[get_clocks \w+\] -to \[get_clocks \w+\]} $line]} {
            puts $channel $line
        }
    }
    close $source
}
close $channel
read_sdc $inner_sdc

# A test case may override the constraints
if {[info exists ::env(CASE_SDC)] && $::env(CASE_SDC) ne ""} {
    read_sdc [require_file $::env(CASE_SDC)]
}

set_propagated_clock [all_clocks]

# The port loads of the constraints take effect only with parasitics read
# after them
read_spef [require_file $spef_root/$top/spef/${top}_$corner.spef]
