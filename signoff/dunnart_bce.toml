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

# ---- Directed bank and retire queue tests ---------------------------------

# Register write decode, status snapshot age, writeback and counting in every
# bank, and the tracker's retire queue serving two waiting retirements in one
# cycle, which the main bench leaves open. They count for mutants, not at a
# release.
[[extra_bench]]
top       = "bank_ring_tb"
files     = ["tests/bank_ring_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=registers", "+test=status_age", "+test=writeback_pairs", "+test=lookup_ports",
             "+test=idle_restart", "+test=counter_saturation", "+test=writeback_order", "+test=retire_queue"]
