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

global_placement -timing_driven -density $place_density -keep_resize_below_overflow $place_kept_repairs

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

write_summary 2_place

write_db      $build_dir/2_place.odb
write_def     $build_dir/2_place.def
write_verilog $build_dir/2_place.v
