# ---------------------------------------------------------------------------
# low_transition.tcl
# Transition limit far below the B-stepping rule
# ---------------------------------------------------------------------------

set transition_limit 60.0
