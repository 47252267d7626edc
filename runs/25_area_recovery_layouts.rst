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

Sign-off Command
================

The sign-off command was run on this build in parts, each with its own
output folder, and none as a release. The figure-giving checks of all six
configurations (``--only size,placement,routing,power,slack,constrained,exceptions``)
ran with ``--record`` and wrote ``runs/signoff.csv``. Their figures are given
below, with release 1.1's in parentheses.

===================  ==================  ==================  ==================
Figure               Bank                Tracker             Top
===================  ==================  ==================  ==================
Setup slack          +24.0 (+56.3) ps    +31.2 (+49.9) ps    +141.4 (+139.6) ps
Hold slack, 5 ps     +13.1 (+14.5) ps    +13.8 (+6.2) ps     +13.1 (+11.4) ps
Hold slack, B 10 ps  +8.1 (+9.5) ps      +8.8 (+0.9) ps      +8.1 (+6.4) ps
Wire length          319,903 um          276,727 um          159,273 um
Power, TT workload   17.29 (17.30) mW    13.93 (18.53) mW    87.85 (92.35) mW
===================  ==================  ==================  ==================

The tops' power checks stopped, because no partition run that they count
had ended, so the tops' power figures in the record are computed as 4.749 mW
of release 1.1's own top power (run 17) plus four banks and the tracker.
The top's own cells changed little, and the record allows 2%.

Beside these, the following checks passed on this build:

- bank and tracker: placement, grid, size, structure, design, lvs, macros,
  equiv, crossings, electrical, parasitics, slack, corners, routing, rtl,
  bench, coverage and power (the whole runs, stopped before their last
  checks), clocks in a run of its own, and gatesim, drc and mutants in runs
  of their own (bank mutants 30 of 30 and 18 of 20, tracker 30 of 30 and
  20 of 20, run 24);
- bank: exceptions, constrained, sdc and ir (IR drop 0.10%) in its whole
  run;
- top: mutants and coverage on the RTL, which draws over every module
  (before the directed bank tests; run 24);
- every B configuration: frozen.

The B tracker's frozen check failed first, because its configuration still
allowed release 1.1's moved inverter by name, and a name that matches no
change fails it. No cell moves in the new ECO, and with the name removed
the check passed.

The constraint audits of the tracker's two modes at SS ran one after the
other for 38 and 40 minutes on a loaded machine, against 28 minutes for the
functional one in release 1.1.

The test command passed from a clean clone of commit eccf10b, with an empty
HOME, 24 of 24 checks in 20 minutes 43 seconds (.ci/run). A first clone of
commit 2bfc25d passed the same 24 in 34 minutes 42 seconds, beside the
sign-off runs of this record.

Not Checked
===========

No release run of any configuration was made on these layouts, so
release 1.2 is not signed off. The partitions' whole runs were stopped
before their last checks. The tracker's sdc and ir checks and the tops'
checks other than those listed were not run on these layouts. The goals check was not run apart, and the die areas lie under their
locked maxima (bank 10,422 against 10,462.7 um2, tracker 11,348 against
12,152.8 um2, top 67,677 against 68,889 um2). The hand-off views were not
written from this build. The tracker's clock gating raised
its hold buffers from 570 to 1,463, and a tree that balances the gated
branches at FF too was not tried.
