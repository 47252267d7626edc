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

# ---- Directed retire queue test ------------------------------------------------

# Retirements that wait in the retire queue, two of them served in one
# cycle, and retirements dropped from a full queue, read back at the top's
# ports through the trained counters and the status counters. In the main
# bench's retire test at most one retirement waits. It counts for mutants,
# not at a release.
[[extra_bench]]
top       = "bank_ring_tb"
files     = ["rtl/dunnart_bce.v", "rtl/bce_top_*.v", "rtl/bce_reset_sync.v", "rtl/bce_bank*.v",
             "rtl/bce_sram_128x64.v", "tests/bank_ring_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=retire_queue"]
