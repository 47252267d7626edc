# Tracker: settings shared by the A and B steppings

include = "signoff/bce_tracker.limits.toml"
design  = "designs/bce_tracker.json"

# ---- Port budgets -------------------------------------------------------------

# icount, prio_order and throttle pass the top without a register: the top's
# 430 ps and 480 ps plus 25 ps for the port buffer and the strip
[[timing.port]]
name     = ["icount*"]
modes    = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name      = ["prio_order*", "throttle*"]
modes     = ["func"]
output_ns = [0.0, 0.505]

# The other ports are registered on both sides of the boundary, and the
# top takes 65% of the period of the port's clock outside the partition
[[timing.port]]
name       = ["*"]
input_pct  = [0, 65]
output_pct = [0, 65]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# ---- Macros --------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# The banks' arrays, for the top's testbench
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ---- Scan ------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL ties scan_out low"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the reset bypass that scan_mode selects lies in the top; the port keeps the partitions' scan interface alike"

# ---- Crossings ---------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_xfer.request*", "u_ring.u_xfer.ack_reg*"]
reason = "request and acknowledge toggles of the configuration handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_xfer.cfg_held*", "u_ring.u_xfer.status_held*"]
reason = "held configuration and status words, captured only when the synchronized toggle changes"
