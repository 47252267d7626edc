================================================
Run 25: Layouts of the Area-Recovery RTL
================================================

The area-recovery RTL of runs 20 and 21 (register clock gates, inverted
counter storage and a per-entry fill select in the bank, clock gates and a
merged branch flag in the tracker) was laid out with the placement change of
run 23 and the tracker's chain order of run 22. A first routed trial on
release 1.1's outlines gave the routed cell area per synthesized cell, from
which the outlines were derived again (Dunnart-BCE Specification, section
2.2). Every level of both revisions was then laid out on the new outlines
(make layouts), and the own checks of both revisions and the sign-off
command's figure-giving checks were run on that build.

Cause and Fix
=============

The trial left the tracker at 48.4% utilization on its old outline, so its
width came down from 130.464 to 121.824 um. The bank's routed area per cell
rose with the denser gates, so its width moved by one grid step only, to
111.888 um. Solving for a 5:1 top gave a height two rows lower than release
1.1's, and the height was kept, so that the bank's columns and pin plan stay.

The trial's bank kept 6.9 ps of hold on scan_in[1] into a flop across the
partition, the path that run 22 found in the tracker. The bank's chains now
also start at the flop nearest scan_in, and the routed bank keeps 13.4 ps.
The bank's scan shift failing case named nets of release 1.1's netlist, so
it was written again for two flops of the new netlist (chain 0 stage 100,
chain 1 stage 600).

Results
=======

The table below gives the layout flow's own figures of the final build, at
5 ps of hold uncertainty, with release 1.1's beside them (run 18). Paths
through the register files rest on their typical-only views and are
estimates.

===================  ==================  ==================  ==================
Figure               Bank                Tracker             Top
===================  ==================  ==================  ==================
Synthesized cells    26,630 (28,530)     28,552 (33,194)     3,267 (3,265)
Cells as placed      30,274 (33,239)     33,385 (38,898)     9,990 (9,476)
Cell area (um2)      4,353.3 (4,377.4)   5,253.5 (5,588.8)   1,205.2 (1,181.3)
Outline (um)         111.888 x 93.150    121.824 x 93.150    578.880 x 116.910
Utilization          54.0% (54.1%)       51.8% (51.2%)       partitions
Setup WNS (ps)       +11.8 (+42.7)       +23.1 (+36.6)       +145.2 (+128.7)
Worst hold (ps)      +13.4 (+14.8)       +12.6 (+5.3)        +14.9 (+12.1)
Global route         7,724 (86)          4,938 (3,384)       510 (296)
overflow
Router violations    0                   0                   0
===================  ==================  ==================  ==================

The block holds 164,471 cells as placed, against 181,330 in release 1.1,
and is 578.880 um wide against 589.248 um. The global route overflow of the
bank rose with the denser placement, and the detailed router still closed
it with no violation in under a minute.

The own checks of both revisions passed on this build (make own-checks,
make own-checks-b), each with its failing cases failing. Their main figures
are listed below.

=======================================  ===============  ===============
Check                                    A-stepping       B-stepping
=======================================  ===============  ===============
Flat setup slack at SS                   +11.9 ps         +11.9 ps
Flat hold slack at SS and FF             +32.3, +13.0 ps  +26.3, +8.4 ps
Flat skew, top to partition registers    25.2 ps          25.2 ps
Cells as placed against the new plan     within 0.1%      within 0.1%
Hold buffer share of cell area           1.47%            1.47%
SLVT share of cells                      0.39%            0.39%
Lock-step comparison, 54 runs            0 differences    (same RTL)
Scan shift, every chain                  passed           passed
=======================================  ===============  ===============

The B-stepping ECO added one buffer and swapped one cell in the bank, added
eight buffers, resized five cells and swapped one in the tracker (14 of
33,567 instances, 0.04%), and changed nothing at the top. The B layouts keep
+8.4, +7.6 and +9.9 ps of hold at 10 ps of uncertainty in the flow's own
timing.

Excerpts
========

The ECO count::

    bce_bank           30538       1        0        1      0        0        2   0.01%    4.0%
    bce_tracker        33567       8        5        1      0        0       14   0.04%    4.0%
    dunnart_bce        10010       0        0        0      0        0        0   0.00%    4.0%

Cells as placed::

    PASS cells_as_placed.bce_bank     30274 cells, -0.1% from 30300

Not Checked
===========

The sign-off command's results on these layouts are given in section 2 of
this record as they were run. The partitions' whole runs were stopped before
their mutants, DRC and goals checks ended, after every other check had
passed, so that the release could start. The tracker's clock gating raised
its hold buffers from 570 to 1,463, and a tree that balances the gated
branches at FF too was not tried.
