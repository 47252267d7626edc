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

# ---- Directed bank tests ---------------------------------------------------

# Register write decode, status snapshot age and paired writeback in every
# bank, which the main bench leaves open. They count for mutants, not at a
# release.
[[extra_bench]]
top       = "bank_ring_tb"
files     = ["rtl/dunnart_bce.v", "rtl/bce_top_*.v", "rtl/bce_reset_sync.v", "rtl/bce_tracker*.v",
             "rtl/bce_sram_64x64.v", "tests/bank_ring_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=registers", "+test=status_age", "+test=writeback_pairs", "+test=lookup_ports",
             "+test=idle_restart", "+test=counter_saturation", "+test=writeback_order"]
