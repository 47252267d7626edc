# ---------------------------------------------------------------------------
# bce_tracker.tcl
# Layout settings of the tracker
# ---------------------------------------------------------------------------

# ---- Design ---------------------------------------------------------------

set top_module         bce_tracker
set sdc_file           constraints/bce_tracker.sdc
set macro_cells        {fakeregfile_64x64}
set partition_cells    {}

# ---- Floorplan ------------------------------------------------------------

source flow/settings/outline.tcl
set die_width          $tracker_width
set die_height         $partition_height
set core_margins       {0.540 0.540}
set site               asap7sc7p5t

# Cells, taps and macros over the core, sized for 52% once routed
set utilization_target 52
set utilization_band   {42 56}

# ---- Macros ---------------------------------------------------------------

# Payload arrays in one mirrored column on the west side, pins facing east
set macro_columns {
    west MY 2
}
set macro_halo         2.0

# ---- Pins -----------------------------------------------------------------

# The strip above the tracker is the busiest on the die, so record,
# training, repair and priority ports spread over most of the north edge on
# two layers. Rename counts and back-end events come from the south strip.
set west_end           [expr {0.12 * $die_width}]
set east_end           [expr {0.94 * $die_width}]
set pin_groups [list \
    top    [list 2.0 $west_end]                       {ring_in* ring_clk ring_rst_n rst_n scan_*} \
    top    [list $west_end $east_end]                 {rec_* up_* rep_* prio_order* throttle* ready} \
    top    [list $east_end [expr {$die_width - 2.0}]] {ring_out*} \
    bottom [list $west_end [expr {$die_width - 2.0}]] {icount* res_* ret_* fl_*} \
]
set clock_port         clk
set pin_layers         {M4 {M3 M5}}

# ---- Power grid -----------------------------------------------------------

# The tracker ends at M5, so its M5 straps are also its supply pins
set grid_rails         {M1 M2}
set grid_rail_width    0.018
# layer, width, spacing, pitch, offset
set grid_straps {
    M5 0.120 0.072 2.160 0.300
}
set grid_connects      {M1 M2 M2 M5}
set grid_pin_layer     M5
set macro_connects     {fakeregfile_64x64 {M4 M5}}
set cut_pitches        {}

# ---- Placement ------------------------------------------------------------

set routing_layers     {M2 M5}
set clock_layers       {M4 M5}
set clock_wire_layer   M5
set place_density      0.60
set tap_distance       25

# ---- Scan -----------------------------------------------------------------

# clock port, then the scan port bits of its chains
set scan_chains {
    clk      {0 1 2}
    ring_clk {3}
}
set scan_band          4.32

# ---- Global route ---------------------------------------------------------

set route_adjustment   0.25
set congestion_regions [list core 0 $die_height]
