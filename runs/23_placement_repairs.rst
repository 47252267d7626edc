=================================================
Run 23: Repair Buffers of Placement and Synthesis
=================================================

Release 1.1 adds 4,855 cells to each bank between synthesis and the routed
layout, 4,290 of them counted as setup repair buffers (run 12). The bank
places with +49 ps of setup slack at SS, and the repair after placement
found no setup violation, so these buffers were not bought for setup. The
run reads where they come from and tries the two changes that the reading
supports, on release 1.1's netlists and floorplans, before any RTL change.

Cause
=====

Timing-driven global placement runs its own design repair twice while the
cells are still spreading, and keeps what it inserts. In the bank these
passes inserted 4,261 cells (991 of them INVx1), on the nets of the WCB
whose fanout breaks the 200 ps transition limit. Those are the 1,124 nets
with more than 20 pins in the bank's netlist: counter selects, entry
enables, fill words and lookup indices that reach all 16 entries. Repaired
once the cells have their places, the same nets need 2,019 larger buffers,
at the same cell area and the same slack. The tracker shows the same
pattern on its 128-block selects.

The top is different. Its wires between the strips and the partitions are
long, and without the placement's repairs the repair on global routes
inserts more than it saves.

Fix
===

The partitions keep none of the placement's own repairs
(``global_placement -keep_resize_below_overflow 0``, set per level as
``place_kept_repairs`` in the layout settings), and the top keeps them as
before (commit ac6d026). Synthesis was also run at the synthesis tool's
higher effort and with its area goal. The higher effort gave 2,047 fewer
cells in the bank's netlist but a longer logic depth, and the repair on
global routes then inserted 1,688 setup buffers, so the routed bank came
out 830 cells larger than with the normal effort. It gave the tracker 1,206
more cells and the top 16 fewer. The area goal gave the same netlist as
the default. Synthesis keeps its default effort and goal.

Results
=======

The next table gives the figures of each trial's stage summaries, on the
netlists of release 1.1 with its outlines. Slacks are the layout flow's
own, at 5 ps hold uncertainty, and rest on the register files'
typical-only views, so they are estimates.

==============================  =======  ==========  ========  =========  =========
Trial                           Level    Placed      Routed    Setup WNS  Hold WNS
==============================  =======  ==========  ========  =========  =========
Release 1.1                     bank     32,847      33,239    +42.7 ps   +14.8 ps
Placement repairs not kept      bank     30,740      31,231    +33.9 ps   +13.4 ps
Higher synthesis effort, and    bank     29,947      32,061    +45.4 ps   +14.7 ps
placement repairs not kept
Release 1.1                     tracker  38,048      38,898    +36.6 ps   +5.3 ps
Placement repairs not kept      tracker  36,517      37,787    +32.4 ps   +14.7 ps
Release 1.1                     top      6,298       9,476     +128.7 ps  +12.1 ps
Placement repairs not kept      top      5,444       9,653     +132.7 ps  +13.3 ps
==============================  =======  ==========  ========  =========  =========

The change saves 2,008 cells in each bank, 8,032 in the four, and 1,111 in
the tracker, at the same cell area (bank 4,355 against 4,377 um2, tracker
5,571 against 5,589 um2). Two other settings of the placement's own trade
of area for slack were tried on the bank and moved its placed count by
under 0.2%, so they were not kept.

Not Checked
===========

The trials were laid out to GDS in scratch folders and were not judged by
the sign-off command. The bank and top trials with the higher synthesis
effort were not proved equal to the RTL beyond the bank's synthesized
netlist, which the equivalence checker proved. Runs 20 and 21 measured the
area-recovery RTL with the placement's repairs kept, and run 25 gives its
figures with this change.
