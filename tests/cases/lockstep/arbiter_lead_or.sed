# ---------------------------------------------------------------------------
# arbiter_lead_or.sed
# Bank arbiter with one AND turned into OR
# ---------------------------------------------------------------------------

# Every lookup then shares its own row and wins, so one that should lose a
# conflict and answer low gives its counter's vote
s/wire \[3:0\] lead_same  = lookup_first & same_array\[port\] & same_row\[port\];/wire [3:0] lead_same  = lookup_first \& same_array[port] | same_row[port];/
