# ---------------------------------------------------------------------------
# outline.tcl
# Outlines of the partitions and the top
# ---------------------------------------------------------------------------

# ---- Inputs ---------------------------------------------------------------

# Standard cells of each partition's synthesized netlist, and the routed
# cell area per synthesized cell that the last routed trial gave (scan,
# port buffers, tree, hold buffers and repair included)
set bank_cells           26630
set tracker_cells        28552
set bank_cell_area       0.1633
set tracker_cell_area    0.1841

# Register files: 4 x 8.360 x 33.600 um in a bank, 2 x 8.360 x 28.000 um in
# the tracker
set bank_macro_area      1123.584
set tracker_macro_area    468.160

# Cells, taps and macros over the core, on the routed layout. Taps take
# about 0.33% of the core.
set bank_utilization     0.54
set tracker_utilization  0.52
set tap_share            0.0033

# Top: one row of partitions between a north and a south strip, each
# measured from the partitions to the die edge
set channel_width        2.160
set strip_height        11.880
set top_margin_x         0.432

# Partition core margin on every side: 2 rows, 10 sites
set partition_margin     0.540

# ---- Partition cores ------------------------------------------------------

set bank_core    [expr {($bank_cells * $bank_cell_area + $bank_macro_area) / ($bank_utilization - $tap_share)}]
set tracker_core [expr {($tracker_cells * $tracker_cell_area + $tracker_macro_area) / ($tracker_utilization - $tap_share)}]

# ---- Height, frozen at RTL freeze ------------------------------------------

# The height was derived from a 5:1 outline with the counts of the routed
# trial and is frozen with the RTL, so a later change of a partition's count
# moves only its own width. The trial of the gated RTL gives 92.61 um for
# exactly 5:1. The height stays at 93.15 um, two rows more, which keeps the
# bank's register-file columns and pin plan and gives the top 4.95:1. Heights are whole rows of 0.27 um. Widths stay on
# a 0.432 um grid, which holds both the sites (0.054) and the M5 pin tracks
# (0.048), so partitions placed side by side keep their pins on the top's
# tracks.
set edges            [expr {2 * $partition_margin}]
set partition_height 93.150

proc round_up {value step} {
    expr {round(ceil($value / $step - 1e-9) * $step * 1000) / 1000.0}
}
set core_height      [expr {$partition_height - $edges}]
set bank_width       [round_up [expr {$bank_core / $core_height + $edges}] 0.432]
set tracker_width    [round_up [expr {$tracker_core / $core_height + $edges}] 0.432]
