# Top level: settings shared by the A and B steppings

include = "signoff/dunnart_bce.limits.toml"
design  = "designs/dunnart_bce.json"

# ---- Partitions and macros ------------------------------------------------------

[[macro]]
name   = "bce_bank"
lef    = "$partitions/bce_bank/views/bce_bank.lef"
gds    = "$partitions/bce_bank/final.gds"
report = "$bank_run/report.json"
lib    = { slow = "$partitions/bce_bank/views/bce_bank_slow.lib", typical = "$partitions/bce_bank/views/bce_bank_typical.lib", fast = "$partitions/bce_bank/views/bce_bank_fast.lib" }

[[macro]]
name   = "bce_tracker"
lef    = "$partitions/bce_tracker/views/bce_tracker.lef"
gds    = "$partitions/bce_tracker/final.gds"
report = "$tracker_run/report.json"
lib    = { slow = "$partitions/bce_tracker/views/bce_tracker_slow.lib", typical = "$partitions/bce_tracker/views/bce_tracker_typical.lib", fast = "$partitions/bce_tracker/views/bce_tracker_fast.lib" }

# The partitions' arrays are simulated with the project's own models
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ---- Scan ------------------------------------------------------------------------

# The partitions' chain inputs come from the scan input registers that the
# layout flow places at the west edge, so they are held with the ports.
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "u_bank0/scan_in[0]" = 0, "u_bank0/scan_in[1]" = 0, "u_bank0/scan_in[2]" = 0, "u_bank0/scan_in[3]" = 0, "u_bank1/scan_in[0]" = 0, "u_bank1/scan_in[1]" = 0, "u_bank1/scan_in[2]" = 0, "u_bank1/scan_in[3]" = 0, "u_tracker/scan_in[0]" = 0, "u_tracker/scan_in[1]" = 0, "u_tracker/scan_in[2]" = 0, "u_tracker/scan_in[3]" = 0, "u_bank2/scan_in[0]" = 0, "u_bank2/scan_in[1]" = 0, "u_bank2/scan_in[2]" = 0, "u_bank2/scan_in[3]" = 0, "u_bank3/scan_in[0]" = 0, "u_bank3/scan_in[1]" = 0, "u_bank3/scan_in[2]" = 0, "u_bank3/scan_in[3]" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, with a register beside every scan pin; the RTL ties scan_out low"

# ---- Crossings ---------------------------------------------------------------------

# The raw resets are asserted asynchronously and released through the two
# reset synchronizers. In shift the bypass takes them straight to the
# distribution registers while the tester holds them.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "raw reset ports, released through bce_reset_sync in their own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "scan mode bypasses the synchronizers, and the tester holds both resets while shifting"
