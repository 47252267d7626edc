# ---------------------------------------------------------------------------
# dunnart_bce_b_shift.sdc
# Top-level B-stepping constraints, scan shift mode
# ---------------------------------------------------------------------------

# The A-stepping's constraints stand as they are
source [file join [file dirname [info script]] dunnart_bce_shift.sdc]

# ---- B-stepping rules -----------------------------------------------------------

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 150 [current_design]
