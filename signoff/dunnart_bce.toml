include = "signoff/dunnart_bce.common.toml"

# Where the partitions' layouts and views stand, and their own runs
[vars]
partitions  = "build"
bank_run    = "build/signoff/bce_bank"
tracker_run = "build/signoff/bce_tracker"

[files]
synth = "build/dunnart_bce/synth.v"
def   = "build/dunnart_bce/final.def"
gds   = "build/dunnart_bce/final.gds"

# ---- Modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dunnart_bce.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dunnart_bce_shift.sdc"]
