# ---------------------------------------------------------------------------
# repair_writeback_start.sed
# Forced writeback once more than 4 entries are in use
# ---------------------------------------------------------------------------

s/localparam \[5:0\] FREE_LOW = 6'd8;/localparam [5:0] FREE_LOW = ENTRIES - 4;/
