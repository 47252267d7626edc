# ---------------------------------------------------------------------------
# bank3_late_clock.sdc
# Clock tree of u_bank3 made about 80 ps late
# ---------------------------------------------------------------------------

# The timer ignores a latency set on an inner pin of a propagated clock, so
# the tree buffers of one bank are slowed instead
set_timing_derate -early 1.6 -clock -cell_delay [get_cells u_bank3/clkbuf*]
set_timing_derate -late  1.6 -clock -cell_delay [get_cells u_bank3/clkbuf*]
