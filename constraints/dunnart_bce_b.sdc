# ---------------------------------------------------------------------------
# dunnart_bce_b.sdc
# Top-level B-stepping constraints, functional mode
# ---------------------------------------------------------------------------

# The A-stepping's constraints stand as they are
source [file join [file dirname [info script]] dunnart_bce.sdc]

# ---- B-stepping rules -----------------------------------------------------------

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 150 [current_design]
