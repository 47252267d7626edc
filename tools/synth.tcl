# ---------------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis of one level at SS
# ---------------------------------------------------------------------------

# gatesyn tools/synth.tcl LEVEL OUT_DIR SOURCES..
set level   [lindex $argv 0]
set out_dir [lindex $argv 1]
set sources [lrange $argv 2 end]

set_thread_count 4

# ---- Libraries ----------------------------------------------------------------

# The first file sets the units (ps, fF), so the macros' views come last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

set partitions {}
switch $level {
    bce_bank    { read_liberty $lib_dir/fakeregfile_128x64.lib }
    bce_tracker { read_liberty $lib_dir/fakeregfile_64x64.lib }
    dunnart_bce {
        # The partitions are black boxes, timed by the slow views of their layouts
        set partitions {bce_bank bce_tracker}
        set view_root  [expr {[info exists ::env(VIEW_ROOT)] ? $::env(VIEW_ROOT) : "build"}]
        foreach partition $partitions {
            set view $view_root/$partition/views/${partition}_slow.lib
            if {![file exists $view]} { error "no slow view of $partition: $view" }
            read_liberty $view
        }
    }
    default { error "unknown level $level" }
}

# ---- Cells ---------------------------------------------------------------------

# Flops map to DFFHQN, whose SDFH twins the layout flow swaps in for scan.
# DFFHQx4 has no scan twin. DFFASRHQN is left for the reset synchronizers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# The clock gate wrapper instantiates ICGx1
unset_dont_use ICGx1_ASAP7_75t_R

# ---- Design ----------------------------------------------------------------------

set rtl_options [list -top $level]
foreach partition $partitions { lappend rtl_options -blackbox $partition }
read_rtl {*}$rtl_options {*}$sources

# Registers keep their names and polarity, so that sign-off's RTL comparison
# and eqcheck can pair them one to one
set_reset_inputs {rst_n ring_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/$level.sdc

# ---- Synthesis ---------------------------------------------------------------------

file mkdir $out_dir
file delete -force $out_dir/synth_stages
synthesize -stages $out_dir/synth_stages

write_netlist $out_dir/synth.v
report_results           > $out_dir/synth_results.txt
report_cell_usage        > $out_dir/synth_cells.txt
report_estimate          > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt

# ---- Threshold voltage share ----------------------------------------------------------

# Standard cells only, by the suffix of their names (_R, _L, _SL)
set count(R) 0
set count(L) 0
set count(SL) 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { incr count($vt) }
}
set total [expr {$count(R) + $count(L) + $count(SL)}]
set report [open $out_dir/synth_vt.txt w]
puts $report [format "%-8s %8s %7s" flavour cells share]
foreach {vt name} {R RVT L LVT SL SLVT} {
    puts $report [format "%-8s %8d %6.1f%%" $name $count($vt) [expr {100.0 * $count($vt) / max($total, 1)}]]
}
puts $report [format "%-8s %8d" total $total]
close $report
