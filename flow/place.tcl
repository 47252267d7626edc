# ---------------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching, repair and legal placement
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/scan.tcl

# ---- Design ---------------------------------------------------------------

read_views_liberty slow
read_db $build_dir/1_floorplan.odb
read_constraints $sdc_file
set_wire_values
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

set_dont_use $dont_use_cells

# ---- Global placement -----------------------------------------------------

global_placement -timing_driven -density $place_density

# ---- Scan chains ----------------------------------------------------------

stitch_scan_chains $scan_chains $scan_band $report_dir/2_place_scan.rpt
if {[info exists scan_port_clocks]} {
    set registers [register_scan_ports $scan_port_clocks $scan_port_register]
    puts "scan: $registers port registers"
    global_connect
}
check_constrained place
check_supplies place -floorplanning

write_db      $build_dir/2_1_global.odb
write_def     $build_dir/2_1_global.def
write_verilog $build_dir/2_1_global.v
if {[info exists ::env(STOP_AFTER_GLOBAL)] && $::env(STOP_AFTER_GLOBAL)} {
    exit
}

# ---- Repair ---------------------------------------------------------------

# Every switching port gets a buffer of its own
buffer_ports

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 1 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]
repair_timing -setup

# ---- Legal placement ------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies place

# ---- Reports --------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $report_dir/2_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/2_place_limits.rpt

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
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
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

set channel [open $report_dir/2_place_summary.rpt w]
puts $channel [format "%-22s %s" level $level]
puts $channel [format "%-22s %.3f x %.3f" die_um $die_width $die_height]
puts $channel [format "%-22s %.3f x %.3f" core_um [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $channel [format "%-22s %d" cells_placed $cells]
puts $channel [format "%-22s %.1f" slvt_share_pct [expr {100.0 * $slvt / max($cells, 1)}]]
puts $channel [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $channel [format "%-22s %.1f" tap_area_um2 $tap_area]
puts $channel [format "%-22s %.1f" macro_area_um2 $macro_area]
puts $channel [format "%-22s %.1f" utilization_pct $utilization]
puts $channel [format "%-22s %.1f" wns_ps $wns]
puts $channel [format "%-22s %.1f" tns_ps $tns]
close $channel
puts [read [set channel [open $report_dir/2_place_summary.rpt]]][close $channel]

write_db      $build_dir/2_place.odb
write_def     $build_dir/2_place.def
write_verilog $build_dir/2_place.v
