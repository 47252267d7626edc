# ---------------------------------------------------------------------------
# top_scan_port_reach.tcl
# Top settings that hold scan port registers too close
# ---------------------------------------------------------------------------

source flow/settings/dunnart_bce.tcl

set scan_port_reach 0.5
