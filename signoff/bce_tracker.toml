include = "signoff/bce_tracker.common.toml"

[files]
synth = "build/bce_tracker/synth.v"
def   = "build/bce_tracker/final.def"
gds   = "build/bce_tracker/final.gds"

# ---- Modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bce_tracker.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bce_tracker_shift.sdc"]
