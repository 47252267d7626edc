# ---------------------------------------------------------------------------
# bce_bank_b.sdc
# Counter bank B-stepping constraints, functional mode
# ---------------------------------------------------------------------------

# The A-stepping's constraints stand as they are
source [file join [file dirname [info script]] bce_bank.sdc]

# ---- B-stepping rules -----------------------------------------------------------

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 150 [current_design]
