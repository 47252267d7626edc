=======================
Run 15: B-Stepping ECO
=======================

The B-stepping tightens the hold uncertainty from 5 to 10 ps, at SS and FF,
and the maximum transition on signal nets from 200 to 150 ps. It is closed by
the ECO stage (flow/eco.tcl, make eco-LEVEL) on each level's routed A
layout, which writes the B layout into build/b. The bank's B views serve all
four placements, and the top's ECO times with the B partitions' views.

Cause and Fix
=============

The stage reads the A layout with the B constraints, extracts it, and counts
the hold endpoints below zero slack at SS and FF and the pins over the
transition and capacitance limits. It repairs transition and capacitance,
and then hold, each only where that count is not zero, because the repair
commands also pad and resize cells that already meet the rule. Where a
repair is due, fill and decap are taken out first, every start cell is
locked while the new ones are placed, the nets of every added or resized
cell lose their wires and are routed again, and fill goes back in. The stage
stops if setup, hold, transition or capacitance is missed afterwards.

A first version repaired hold with a margin of 5 ps. At the top, where every
endpoint meets the B hold rule with 1.4 ps to spare in the layout's own
timing, that added 131 hold buffers and resized 35 cells. The margin is now
zero, so that a level that meets a rule is left as it stands. The flat
checks (make checks-flat-b) time every partition in place at 10 ps and find
no hold endpoint below 9.0 ps at FF.

The bank had 15 pins over 150 ps at SS, on four nets: the outputs of the
write buffer's flip-flops entry_data[164], [175], [179] and [191], each of
which also drives the scan input of a flip-flop far away. The worst slew was
193.9 ps. The repair put a BUFx2 on each net.

Results
=======

The table below gives the ECO's changes by level, as the stage reports
them and as make eco-count counts them from the A and B DEF files, against
4% of each level's instances (cells, ties and macros).

===========  =========  ======  =======  =======  =====  =======  =====  ======
Level        Instances  Budget  Added    Resized  Moved  Swapped  Share  Rule
===========  =========  ======  =======  =======  =====  =======  =====  ======
bce_bank     33,503     1,340   4        0        0      0        0.01%  slew
bce_tracker  39,371     1,574   0        0        0      0        0%     none
dunnart_bce  9,496      379     0        0        0      0        0%     none
===========  =========  ======  =======  =======  =====  =======  =====  ======

The A layouts' figures at the B rules, in the layout's own timing, were:

===========  ===========  =================  ==================
Level        Hold at 10   Pins over 150 ps   After the ECO
===========  ===========  =================  ==================
bce_bank     +5.9 ps      15 on 4 nets       0 pins, +5.9 ps
bce_tracker  +9.2 ps      0                  unchanged
dunnart_bce  +1.4 ps      0                  unchanged
===========  ===========  =================  ==================

Setup is unchanged at every level (+43.0, +36.7 and +160.6 ps). The B
netlists of the bank and the tracker are proved equal to the RTL by the equivalence checker
(make equiv-b-bce_bank, equiv-b-bce_tracker), and every level's by the
sign-off command's equivalence check.
