# ---------------------------------------------------------------------------
# pictures.tcl
# Layout picture of a routed level
# ---------------------------------------------------------------------------

set level        $::env(LEVEL)
set stage        $::env(STAGE)
set build_root   [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set platform_dir $::env(PLATFORM_DIR)
set picture_dir  [file normalize $::env(PICTURE_DIR)]

source flow/settings/$level.tcl

# ---- Views ----------------------------------------------------------------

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
read_def $build_root/$level/$stage.def

# ---- Picture --------------------------------------------------------------

# Placed cells and macros, without the grid and wires. The viewer leaves
# out cells that come out smaller than a few pixels, so the picture is drawn
# at 5 pixels a micron and scaled down afterwards.
file mkdir $picture_dir
set width [expr {round(5 * $die_width)}]

set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width $width {*}$hidden $picture_dir/$level.png
