# ---------------------------------------------------------------------------
# dunnart_bce.tcl
# Layout settings of the top level
# ---------------------------------------------------------------------------

# ---- Design ---------------------------------------------------------------

set top_module         dunnart_bce
set sdc_file           constraints/dunnart_bce.sdc
set macro_cells        {}
set partition_cells    {bce_bank bce_tracker}

# ---- Floorplan ------------------------------------------------------------

# Partitions from west to east, with a routing channel between neighbours.
# The strips north and south of them hold all of the top's own logic.
source flow/settings/outline.tcl
set partition_row      {u_bank0 u_bank1 u_tracker u_bank2 u_bank3}
set site               asap7sc7p5t

# Each strip is measured from the partitions to the die edge, and its full
# height counts against the 12 um limit. One row of it stays empty at the
# die edge, so that the pins there keep clear of the outermost rail's vias
# and of the ends of the M5 straps.
set core_margins       [list $top_margin_x 0.270]
lassign $core_margins margin_x margin_y
set row_width          [expr {4 * $bank_width + $tracker_width + 4 * $channel_width}]
set die_width          [expr {$row_width + 2 * $margin_x}]
set die_height         [expr {$partition_height + 2 * $strip_height}]

# The partitions fill the core, so the top is held to its strip and channel
# widths rather than to a utilization
set utilization_target 0
set utilization_band   {0 100}
set max_strip          12.0

# A halo of half a channel leaves no rows in the channels
set macro_halo         1.0

# ---- Pins -----------------------------------------------------------------

set south_strip        [list 0.5 [expr {$strip_height - 0.5}]]
set north_strip        [list [expr {$die_height - $strip_height + 0.5}] [expr {$die_height - 0.5}]]

# edge, stretch along it in um or the partition it faces, ports
set pin_groups [list \
    top    u_tracker    {fe_*} \
    bottom u_tracker    {rn_*} \
    right  $south_strip {be_*} \
    left   $north_strip {ring_in* ring_clk ring_rst_n rst_n scan_en scan_mode scan_in*} \
    left   $south_strip {ring_out* scan_out*} \
]
set clock_port         clk
set pin_layers         {M4 M5}

# ---- Power grid -----------------------------------------------------------

# M5 straps reach the strips' rails, M6 straps cross the strips and the
# tracker's M5 pins, and M7 straps cross the whole die and the banks' M6 pins
set grid_rails         {M1 M2}
set grid_rail_width    0.018
# layer, width, spacing, pitch, offset
set grid_straps {
    M5 0.120 0.072  2.160 0.300
    M6 0.288 0.096  4.320 0.500
    M7 0.544 0.128 10.800 2.000
}
set grid_connects      {M1 M2 M2 M5 M5 M6 M6 M7}
set grid_pin_layer     M7
set macro_connects {
    bce_bank    {M6 M7}
    bce_tracker {M5 M6}
}
# The grid generator's vias between M6 and M7 straps stand closer than the
# V6 spacing rule allows
set cut_pitches {
    M6-M7 {0.34 0.08}
}

# ---- Placement ------------------------------------------------------------

set routing_layers     {M2 M7}
set clock_layers       {M4 M7}
set clock_wire_layer   M5
set place_density      0.40
set tap_distance       25

# The top keeps the repairs of timing-driven placement. Without them the
# repair on global routes added more, and the routed top grew by 177 cells
# (run 23).
set place_kept_repairs 1

# ---- Scan -----------------------------------------------------------------

# The partitions' chains pass through the top's ports, wired in the RTL:
# chain 4p+k is chain k of partition p, numbered in this order
set scan_partitions    {u_bank0 u_bank1 u_bank2 u_bank3 u_tracker}
set scan_chains {
    clk      {20}
    ring_clk {21}
}
set scan_band          4.32

# Every chain passes a plain register at its scan_in and its scan_out pin
# on the west edge, clocked like the chain
set scan_port_clocks {
    clk      {0 1 2 4 5 6 8 9 10 12 13 14 16 17 18 20}
    ring_clk {3 7 11 15 19 21}
}
set scan_port_register DFFHQNx1_ASAP7_75t_R
set scan_port_reach    20.0

# ---- Clock tree -----------------------------------------------------------

# Trunks run along the strips. The partitions' views carry their own
# insertion delay, so the tree reaches each partition's clk pin that much
# ahead of the top's registers.
set clock_root_buffer      BUFx12f_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     24
set clock_cluster_diameter 40

# Every top input is registered at a minimum delay of 0 from the mean clock
# arrival, so each input register needs its hold time and its distance from
# the mean in delay cells. Hold repair may add up to 30% of the top's
# instances, which stays under 10% of its cell area.
set setup_margin           0
set hold_margin            10
set hold_buffer_percent    30

# ---- Global route ---------------------------------------------------------

# The strips are narrow and crossed by the partitions' pins, so the lower
# layers keep more in hand
set route_adjustments {
    M2 0.50
    M3 0.30
    M4 0.25
    M5 0.25
    M6 0.25
    M7 0.25
}

# name, lower and upper edge in um; overflow is reported for each
set partition_bottom   $strip_height
set partition_top      [expr {$partition_bottom + $partition_height}]
set congestion_regions [list \
    south_strip 0                 $partition_bottom \
    partitions  $partition_bottom $partition_top \
    north_strip $partition_top    $die_height \
]
