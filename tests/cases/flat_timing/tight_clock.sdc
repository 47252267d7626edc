# ---------------------------------------------------------------------------
# tight_clock.sdc
# Core clock 300 ps shorter than the specification's
# ---------------------------------------------------------------------------

create_clock -name clk -period [expr {1071.4 - 300.0}] [get_ports clk]
