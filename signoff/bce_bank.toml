include = "signoff/bce_bank.common.toml"

[files]
synth = "build/bce_bank/synth.v"
def   = "build/bce_bank/final.def"
gds   = "build/bce_bank/final.gds"

# ---- Modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bce_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bce_bank_shift.sdc"]
