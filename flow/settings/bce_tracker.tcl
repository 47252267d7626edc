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

# Cells, taps and macros over the core, sized for 52% once routed. The
# trial on this outline grew by 1.6% in area from placement to routing.
set utilization_target 52
set placed_growth      1.016
set placed_expected    [expr {$utilization_target / $placed_growth}]
set utilization_band   [list [expr {$placed_expected - 4}] [expr {$placed_expected + 4}]]

# ---- Macros ---------------------------------------------------------------

# Payload arrays in one mirrored column on the west side, pins facing east
set macro_columns {
    west MY 2
}
set macro_halo         2.0

# layer and reach on each side of the pin edge, in um
set macro_pin_blockage {M5 0.20}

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

# Timing-driven placement keeps none of its own repairs. They added 1,531
# more cells than the repair after placement needs for the same nets
# (run 23).
set place_kept_repairs 0

# ---- Scan -----------------------------------------------------------------

# clock port, then the scan port bits of its chains
set scan_chains {
    clk      {0 1 2}
    ring_clk {3}
}
set scan_band          4.32

# Every scan port lies at the west end of the north edge, so one end of
# each chain is a wire across the partition. It goes to scan_out, because
# from scan_in it is a hold path from a port at zero minimum input delay,
# and the estimated parasitics that hold repair sees give it about twice
# its routed capacitance. Chain 0 started 111 um from scan_in and kept
# 5.1 ps of the 15 ps repair margin once routed.
set scan_order         from_input

# ---- Clock tree -----------------------------------------------------------

set clock_root_buffer      BUFx12f_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     24
set clock_cluster_diameter 30

# Hold is repaired to 15 ps beyond the 5 ps uncertainty. Extraction after
# detailed routing takes about 6 ps of it, and the rest covers the B-stepping
# uncertainty of 10 ps and the few ps that flat timing loses.
set setup_margin           0
set hold_margin            15
set hold_buffer_percent    10

# ---- Global route ---------------------------------------------------------

# Share of each layer's tracks held back from global routing. M2 carries
# most pin access, so it keeps the most in hand.
set route_adjustments {
    M2 0.50
    M3 0.30
    M4 0.25
    M5 0.25
}
set congestion_regions [list core 0 $die_height]
