# ---------------------------------------------------------------------------
# outline.tcl
# Outlines of the partitions and the top
# ---------------------------------------------------------------------------

# Partition widths stay on a 0.432 um grid, which holds both the sites
# (0.054) and the M5 pin tracks (0.048), so partitions placed side by side
# keep their pins on the top's tracks. Heights are whole rows of 0.27 um.
set bank_width       137.376
set tracker_width    114.912
set partition_height 110.160

# Top: one row of partitions between a north and a south strip
set channel_width      2.160
set strip_height      11.880
