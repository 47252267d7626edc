# ---------------------------------------------------------------------------
# bce_bank.tcl
# Layout settings of the counter bank
# ---------------------------------------------------------------------------

# ---- Design ---------------------------------------------------------------

set top_module         bce_bank
set sdc_file           constraints/bce_bank.sdc
set macro_cells        {fakeregfile_128x64}
set partition_cells    {}

# ---- Floorplan ------------------------------------------------------------

source flow/settings/outline.tcl
set die_width          $bank_width
set die_height         $partition_height
set core_margins       {0.540 0.540}
set site               asap7sc7p5t

# Cells, taps and macros over the core. The outline is sized for 54% once
# routed. From placement to routing the trial on this outline grew by 0.2%
# in area (tree, hold buffers and repair), so the placed layout should sit
# near 53.9%. The band leaves 4 points for netlist changes before the
# outline is set again.
set utilization_target 54
set placed_growth      1.002
set placed_expected    [expr {$utilization_target / $placed_growth}]
set utilization_band   [list [expr {$placed_expected - 4}] [expr {$placed_expected + 4}]]

# ---- Macros ---------------------------------------------------------------

# Arrays in name order fill the west column from the south, then the east
# one. The west column is mirrored, so all pins face the logic between.
set macro_columns {
    west MY 2
    east R0 2
}
set macro_halo         2.0

# layer and reach on each side of the pin edge, in um
set macro_pin_blockage {M5 0.20}

# ---- Pins -----------------------------------------------------------------

# Lookup, result and training ports take the middle of the north edge, over
# the logic between the columns; the ring enters west and leaves east.
set west_end           [expr {0.18 * $die_width}]
set east_end           [expr {0.82 * $die_width}]
set pin_groups [list \
    top [list 2.0 $west_end]                       {ring_in* ring_node* ring_clk ring_rst_n rst_n scan_*} \
    top [list $west_end $east_end]                 {lk_* up_* ready} \
    top [list $east_end [expr {$die_width - 2.0}]] {ring_out*} \
]
set clock_port         clk
set pin_layers         {M4 M5}

# ---- Power grid -----------------------------------------------------------

set grid_rails         {M1 M2}
set grid_rail_width    0.018
# layer, width, spacing, pitch, offset
set grid_straps {
    M5 0.120 0.072 2.160 0.300
    M6 0.288 0.096 4.320 0.500
}
set grid_connects      {M1 M2 M2 M5 M5 M6}
set grid_pin_layer     M6
set macro_connects     {fakeregfile_128x64 {M4 M5}}
set cut_pitches        {}

# ---- Placement ------------------------------------------------------------

set routing_layers     {M2 M6}
set clock_layers       {M4 M6}
set clock_wire_layer   M5
set place_density      0.62
set tap_distance       25

# Timing-driven placement keeps none of its own repairs. In the bank its
# passes added 4,261 small inverters and buffers for slew early in
# placement, where the repair after placement mends the same nets with
# 2,019 larger buffers at the same area and slack (run 23).
set place_kept_repairs 0

# ---- Scan -----------------------------------------------------------------

# clock port, then the scan port bits of its chains
set scan_chains {
    clk      {0 1 2}
    ring_clk {3}
}
set scan_band          4.32

# The scan ports lie at the west end of the north edge, as in the tracker,
# and the chains start at the flop nearest scan_in for the same reason. The
# first layout of the gated RTL kept 6.9 ps of hold on scan_in[1] into a
# flop across the partition.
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
    M6 0.25
}
set congestion_regions [list core 0 $die_height]
