# ---------------------------------------------------------------------------
# congestion.tcl
# Global route of a placed level, overflow by region
# ---------------------------------------------------------------------------

source flow/setup.tcl

read_views_liberty slow
read_db $build_dir/2_place.odb
read_constraints $sdc_file
set_wire_values
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion -verbose \
    -congestion_report_file $report_dir/3_congestion_markers.rpt

# ---- Overflow by region ---------------------------------------------------

# Each marker is one gcell edge short of tracks, with its overflow
set channel [open $report_dir/3_congestion_markers.rpt]
set markers [read $channel]
close $channel

foreach {name low high} $congestion_regions {
    dict set edges $name 0
    dict set tracks $name 0
}
foreach {_ overflow y0 y1} [regexp -all -inline {congestion:([0-9]+)\s+bbox = \([0-9.]+, ([0-9.]+)\) - \([0-9.]+, ([0-9.]+)\)} $markers] {
    set y [expr {($y0 + $y1) / 2}]
    foreach {name low high} $congestion_regions {
        if {$y >= $low && $y < $high} {
            dict incr edges $name
            dict incr tracks $name $overflow
            break
        }
    }
}

set channel [open $report_dir/3_congestion.rpt w]
puts $channel [format "%-12s %10s %10s %10s" region y_from_um y_to_um overflow]
foreach {name low high} $congestion_regions {
    puts $channel [format "%-12s %10.2f %10.2f %10d" $name $low $high [dict get $tracks $name]]
}
close $channel
puts [read [set channel [open $report_dir/3_congestion.rpt]]][close $channel]
