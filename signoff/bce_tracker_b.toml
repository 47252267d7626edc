include = "signoff/bce_tracker.common.toml"

# Tracker, B-stepping: the A-stepping's routed layout after the ECO stage
[files]
synth = "build/bce_tracker/synth.v"
def   = "build/b/bce_tracker/final.def"
gds   = "build/b/bce_tracker/final.gds"

# ---- Modes ------------------------------------------------------------------

# The B SDCs carry both B-stepping rules, 10 ps of hold uncertainty and
# 150 ps of maximum transition. The locked limits' clock entries come first
# through the include and bind, so a clock entry here could not tighten them.

[[mode]]
name = "func"
sdc  = ["constraints/bce_tracker_b.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bce_tracker_b_shift.sdc"]

# ---- Frozen against the A-stepping ----------------------------------------------

# The ECO only sizes cells, swaps their threshold voltage and adds buffers.
# Clock tree, macros and every placed cell stay where they were (placement),
# and the outline, pins and pin order with them. Fill and decap are remade
# in the same places around the new buffers. The power grid's special nets
# are compared by the ECO's own change count (make eco-count).
# The start is the A layout as routed, before fill. It holds every start
# cell, the clock tree, pins and outline, and it differs from the B layout
# even where the ECO changes nothing, which the command requires of a start.
# Fill is in no frozen kind.
[frozen]
start  = "build/bce_tracker/4_route.def"
keep   = ["logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the B-stepping may only size cells, swap their threshold voltage and add buffers"
