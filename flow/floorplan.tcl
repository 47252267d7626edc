# ---------------------------------------------------------------------------
# floorplan.tcl
# Die, macros, pins, taps, power grid and scan flops
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/scan.tcl

# ---- Netlist and constraints ----------------------------------------------

read_views_lef
read_views_liberty slow
read_verilog $build_dir/synth.v
link_design $top_module
read_constraints $sdc_file

# Before the scan swap, whose scan inputs stay open until stitching
check_constrained floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Die and rows ---------------------------------------------------------

lassign $core_margins margin_x margin_y
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$die_width - $margin_x}]
set core_ury [expr {$die_height - $margin_y}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# ---- Macros ---------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set macros [lsort -dictionary $macros]

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

if {[info exists partition_row]} {
    # Partitions stand in one row between the two strips
    if {[lsort $partition_row] ne [lsort $macros]} {
        error "partitions in the netlist ($macros) differ from the row ($partition_row)"
    }
    set x $core_llx
    set y $strip_height
    foreach name $partition_row {
        place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
        set x [expr {$x + [lindex [macro_size $name] 0] + $channel_width}]
    }
} else {
    # Register files in columns against the west and east core edges
    set expected 0
    foreach {side orientation count} $macro_columns {
        incr expected $count
    }
    if {$expected != [llength $macros]} {
        error "[llength $macros] macros in the netlist, the columns hold $expected"
    }
    set queue $macros
    foreach {side orientation count} $macro_columns {
        lassign [macro_size [lindex $queue 0]] width height
        set gap    [expr {2 * $macro_halo}]
        set stack  [expr {$count * $height + ($count - 1) * $gap}]
        set y      [expr {$core_lly + ($core_ury - $core_lly - $stack) / 2}]
        set x      [expr {$side eq "west" ? $core_llx : $core_urx - $width}]
        for {set index 0} {$index < $count} {incr index} {
            set name  [lindex $queue 0]
            set queue [lrange $queue 1 end]
            place_macro -macro_name $name -location [list $x $y] -orientation $orientation
            set y [expr {$y + $height + $gap}]
        }
    }
}

foreach name $macros {
    [$block findInst $name] setPlacementStatus FIRM
}

# ---- Pins -----------------------------------------------------------------

proc edge_span {edge span} {
    if {[llength $span] == 2} {
        return $span
    }
    set box [[[ord::get_db_block] findInst $span] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$edge in {top bottom}} {
        list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
    } else {
        list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
    }
}

foreach {edge span patterns} $pin_groups {
    lassign [edge_span $edge $span] from to
    set_io_pin_constraint -pin_names [get_ports $patterns] -region $edge:$from-$to
}

# The clock enters at the middle of the north edge
place_pin -pin_name $clock_port -layer [lindex $pin_layers 1 end] \
    -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

# ---- Scan flops -----------------------------------------------------------

set swapped [swap_scan_flops scan_en]
puts "scan: $swapped flops swapped to SDFH"

# ---- Rows and taps --------------------------------------------------------

# The halo keeps rows, and so cells, off the macros' pin edges
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---- Power grid -----------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
foreach layer $grid_rails {
    add_pdn_stripe -grid core -layer $layer -width $grid_rail_width -followpins
}
foreach {layer width spacing pitch offset} $grid_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

proc connect_layers {grid pairs} {
    foreach {lower upper} $pairs {
        set options {}
        if {[dict exists $::cut_pitches $lower-$upper]} {
            set options [list -cut_pitch [dict get $::cut_pitches $lower-$upper]]
        }
        add_pdn_connect -grid $grid -layers [list $lower $upper] {*}$options
    }
}
connect_layers core $grid_connects

foreach {cells pairs} $macro_connects {
    set grid macros_[lindex $cells 0]
    define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $cells \
        -halo [lrepeat 4 $macro_halo]
    connect_layers $grid $pairs
}
pdngen

# ---- Pin access ----------------------------------------------------------

# The register files' pins lie on M4 along one edge, between the arrays' own
# M4 supply stripes. Reached from M5 by a via, they break M4 spacing to
# those stripes, so M5 is blocked over the pin edge and the router comes in
# on M4 alone. The grid is built first, so that its straps ignore the
# blockage, which the route stage removes again.
if {[info exists macro_pin_blockage]} {
    lassign $macro_pin_blockage layer_name reach
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set reach [expr {round($reach * $dbu)}]
    foreach name $macros {
        set inst [$block findInst $name]
        set box  [$inst getBBox]
        set edge [expr {[$inst getOrient] in {MY R180} ? [$box xMax] : [$box xMin]}]
        odb::dbObstruction_create $block $layer \
            [expr {$edge - $reach}] [$box yMin] [expr {$edge + $reach}] [$box yMax]
    }
}

# ---- Checks ---------------------------------------------------------------

check_supplies floorplan -floorplanning

# Macros must lie inside the core, on the manufacturing grid, and apart
set core_box [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach name $macros {
    set box [[$block findInst $name] getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
        || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        error "macro $name lies off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros $name and $other overlap"
        }
    }
    lappend boxes $name $box
}

# ---- Results --------------------------------------------------------------

report_design_area > $report_dir/1_floorplan_area.rpt
write_db  $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
