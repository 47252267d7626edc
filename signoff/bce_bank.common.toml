# Counter bank: settings shared by the A and B steppings

include = "signoff/bce_bank.limits.toml"
design  = "designs/bce_bank.json"

# ---- Port budgets -------------------------------------------------------------

# Every port is registered on both sides of the boundary, and the top takes
# 65% of the period of the port's clock outside the partition
[[timing.port]]
name       = ["*"]
input_pct  = [0, 65]
output_pct = [0, 65]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# ---- Macros --------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The tracker' arrays, for the top's testbench
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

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
from   = ["u_cfg_xfer.request*", "u_cfg_xfer.ack_reg*"]
reason = "request and acknowledge toggles of the configuration handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_xfer.cfg_held*", "u_cfg_xfer.status_held*"]
reason = "held configuration and status words, captured only when the synchronized toggle changes"
