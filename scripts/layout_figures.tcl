# ---------------------------------------------------------------------------
# layout_figures.tcl
# Routed-layout figures against the specification's targets
# ---------------------------------------------------------------------------

set build_root   [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set platform_dir $::env(PLATFORM_DIR)

# ---- Targets --------------------------------------------------------------

# Cells as placed, with each level held to its planned count as well as the
# whole design to its total. The bank counts once for each of its copies.
# The tolerance holds the cells that the B-stepping ECO may add (4%) and the
# rounding of the plan to the hundred (1% of the smallest level).
set cells_target          {bce_bank 30300 bce_tracker 33400 dunnart_bce 10000 total 164600}
set cells_tolerance_pct   5.0
set copies                {bce_bank 4 bce_tracker 1 dunnart_bce 1}

# Utilization in percent, and its tolerance in points
set utilization_target    {bce_bank 54.0 bce_tracker 52.0}
set utilization_tolerance 2.0

set max_strip_um          12.0
set max_slvt_pct          25.0
set max_hold_pct          10.0

set levels     {bce_bank bce_tracker dunnart_bce}
set partitions {bce_bank bce_tracker}

# ---- Verdicts -------------------------------------------------------------

set failures 0
proc verdict {name passed figure limit} {
    if {$passed} {
        puts [format "PASS %-28s %s" $name $figure]
    } else {
        incr ::failures
        puts [format "FAIL %-28s %-52s limit %s" $name $figure $limit]
    }
}

# A figure whose layout could not be read fails with the reason
proc unread {name level limit} {
    if {[dict exists $::missing $level]} {
        verdict $name 0 "not measured, [dict get $::missing $level]" $limit
        return 1
    }
    return 0
}

proc figure_name {figure level} {
    expr {$level eq "total" ? $figure : "$figure.$level"}
}

# ---- Measurement ----------------------------------------------------------

# Fill and decap count nowhere. Taps and ties count in utilization but not
# as cells. Hold buffers use the same BUF masters as other buffers, so they
# are known only by the names that hold repair gives them (holdN).
proc measure {level} {
    global platform_dir build_root partitions

    # Each level is read into a cleared database, so that one session
    # measures all three. OpenROAD 26Q2 crashes in ord::clear, so the script
    # runs in the layout tool.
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

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set figures [dict create cells 0 slvt 0 unknown_vt 0 hold 0 \
        cell_area 0.0 hold_area 0.0 used_area 0.0 blocks {}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            dict set figures used_area [expr {[dict get $figures used_area] + $area}]
            set box [$inst getBBox]
            dict lappend figures blocks [list [$inst getName] \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            continue
        }
        if {[regexp {^(FILLER|DECAP)} $name]} {
            continue
        }
        dict set figures used_area [expr {[dict get $figures used_area] + $area}]
        if {[regexp {^(TAPCELL|TIE)} $name]} {
            continue
        }
        dict incr figures cells
        dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
            dict incr figures unknown_vt
        } elseif {$vt eq "SL"} {
            dict incr figures slvt
        }
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            dict incr figures hold
            dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
        }
    }
    if {[dict get $figures cells] == 0} {
        error "no standard cells besides fill, decap, taps and ties"
    }

    set core [$block getCoreArea]
    dict set figures core [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
        [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
    dict set figures core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    return $figures
}

set measured {}
set missing  {}
foreach level $levels {
    if {[catch {measure $level} result]} {
        dict set missing $level $result
        puts "error $level: $result"
    } else {
        dict set measured $level $result
    }
}

# ---- Whole design ---------------------------------------------------------

if {[dict size $missing] > 0} {
    dict set missing total "[join [dict keys $missing] {, }] unread"
} else {
    set total [dict create]
    foreach key {cells slvt unknown_vt hold cell_area hold_area} {
        set sum 0
        foreach level $levels {
            set sum [expr {$sum + [dict get $copies $level] * [dict get $measured $level $key]}]
        }
        dict set total $key $sum
    }

    # A level without hold buffers leaves the design's share unmeasured too
    foreach level $levels {
        if {[dict get $measured $level hold] == 0} {
            dict set total hold 0
        }
    }
    dict set measured total $total
}

# ---- Cells as placed ------------------------------------------------------

foreach level [concat $levels total] {
    set name   [figure_name cells_as_placed $level]
    set target [dict get $cells_target $level]
    set limit  [format "%d +-%.1f%%" $target $cells_tolerance_pct]
    if {[unread $name $level $limit]} {
        continue
    }
    set cells     [dict get $measured $level cells]
    set deviation [expr {100.0 * ($cells - $target) / $target}]
    set passed    [expr {abs($deviation) <= $cells_tolerance_pct}]
    set figure    [format "%d cells, %+.1f%% from %d" $cells $deviation $target]
    verdict $name $passed $figure $limit
}

# ---- Utilization ----------------------------------------------------------

foreach level $partitions {
    set name   utilization.$level
    set target [dict get $utilization_target $level]
    set limit  [format "%.1f..%.1f%%" [expr {$target - $utilization_tolerance}] [expr {$target + $utilization_tolerance}]]
    if {[unread $name $level $limit]} {
        continue
    }
    set core_area [dict get $measured $level core_area]
    if {$core_area <= 0} {
        verdict $name 0 "not measured, no core rows" $limit
        continue
    }
    set utilization [expr {100.0 * [dict get $measured $level used_area] / $core_area}]
    verdict $name [expr {abs($utilization - $target) <= $utilization_tolerance}] \
        [format "%.2f%% of %.1f um2 core" $utilization $core_area] $limit
}

# ---- Strips and channels --------------------------------------------------

# Strips run from the partitions to the top's core edge, and each is taken
# at its widest. The floorplan settings count them to the die edge instead,
# one row more. Channels lie between neighbours in the west-to-east row.
set limit  [format "%.3f um" $max_strip_um]
set blocks {}
if {![dict exists $missing dunnart_bce]} {
    set blocks [lsort -real -index 1 [dict get $measured dunnart_bce blocks]]
}
if {[llength $blocks] < 2} {
    set reason [expr {[dict exists $missing dunnart_bce] ? [dict get $missing dunnart_bce] : "[llength $blocks] partitions placed"}]
    foreach name {strip.north strip.south channels} {
        verdict $name 0 "not measured, $reason" $limit
    }
} else {
    lassign [dict get $measured dunnart_bce core] core_llx core_lly core_urx core_ury
    set north 0.0
    set south 0.0
    foreach block $blocks {
        lassign $block name llx lly urx ury
        set north [expr {max($north, $core_ury - $ury)}]
        set south [expr {max($south, $lly - $core_lly)}]
    }
    foreach {edge width} [list north $north south $south] {
        verdict strip.$edge [expr {$width <= $max_strip_um}] [format "%.3f um" $width] $limit
    }
    foreach west [lrange $blocks 0 end-1] east [lrange $blocks 1 end] {
        set width [expr {[lindex $east 1] - [lindex $west 3]}]
        verdict channel.[lindex $west 0]-[lindex $east 0] [expr {$width <= $max_strip_um}] \
            [format "%.3f um" $width] $limit
    }
}

# ---- SLVT share of cells --------------------------------------------------

set limit [format "%.0f%% of cells" $max_slvt_pct]
foreach level [concat $levels total] {
    set name [figure_name slvt_share $level]
    if {[unread $name $level $limit]} {
        continue
    }
    set unknown [dict get $measured $level unknown_vt]
    if {$unknown > 0} {
        verdict $name 0 "not measured, $unknown cells of no known Vt" $limit
        continue
    }
    set slvt  [dict get $measured $level slvt]
    set cells [dict get $measured $level cells]
    set share [expr {100.0 * $slvt / $cells}]
    verdict $name [expr {$share <= $max_slvt_pct}] [format "%.2f%% (%d of %d cells)" $share $slvt $cells] $limit
}

# ---- Hold-buffer share of cell area ---------------------------------------

set limit [format "under %.0f%% of cell area" $max_hold_pct]
foreach level [concat $levels total] {
    set name [figure_name hold_share $level]
    if {[unread $name $level $limit]} {
        continue
    }
    set hold [dict get $measured $level hold]
    if {$hold == 0} {
        verdict $name 0 "not measured, no cell named holdN" $limit
        continue
    }
    set hold_area [dict get $measured $level hold_area]
    set cell_area [dict get $measured $level cell_area]
    set share     [expr {100.0 * $hold_area / $cell_area}]
    verdict $name [expr {$share < $max_hold_pct}] \
        [format "%.2f%% (%d buffers, %.1f of %.1f um2)" $share $hold $hold_area $cell_area] $limit
}

# ---- Verdict --------------------------------------------------------------

if {$failures > 0} {
    puts "layout_figures: $failures failed"
    exit 1
}
puts "layout_figures: passed"
