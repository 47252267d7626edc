===========================================
Run 10: Review Cases DR-15 to DR-17, Freeze
===========================================

Cause
=====

A second reading of the plan found three cases (Dunnart-BCE Design Review,
DR-15 to DR-17). Two of them needed RTL changes in the tracker, and one
needed a new back-end input. These were the last RTL changes before the
freeze.

DR-15: a thread's allocation counter ran on through every squashed and
refetched block, so a block that waited through more than 127 of them was
taken for younger than a new flushing block and squashed. A flush now sets
its thread's counter back to just after the last block it keeps. The
directed test in test=flush keeps block 60 live through 70 rounds of
refetch and flush and then flushes at a new block. On the RTL before the
change it failed (thread 0's throttle from block 60's low branches was gone).
test=flush also sends every squash kind, with the throttle, the repaired
history and the training after retirement checked against the model, and
failed on a copy of the RTL that ignores the kind.

DR-16: every flush named a branch and marked it mispredicted, so a flush
caused by an exception could not be sent. be_flush_kind adds a squash from a
named branch and a squash after a named block, neither of which marks a
branch. The checkpoint is now kept with all 16 bits, and both predicted
directions of a block are kept, because a squash from slot 0 restores the
checkpoint unshifted and a squash after a block shifts in both branches.

DR-17: two configuration writes 20 ns apart. The handshake already sends a
node's registers again as soon as the previous transfer is acknowledged, so
no design change was needed. test=ring writes a threshold and the vote table
of u_bank0 20 ns apart, and test=core_reset writes them during and across the
copy after a core reset. Both check the answers that follow, and both failed
with a handshake that sends a held word only once per write.

Freeze
======

The RTL of all three levels is frozen at this run. The partition height was
frozen at 93.150 um, and only the tracker's width follows its new count.

=============  ===========  ===========  ==========================
Level          Synthesis    Outline      Change
=============  ===========  ===========  ==========================
bce_bank       28,388       112.320 x    none, the routed DEF is the
                            93.150 um    same byte for byte
bce_tracker    31,690 to    124.416 to   1,645 cells, 6 um wider
               33,335       130.464 um
dunnart_bce    3,250 to     583.200 to   new port register
               3,291        589.248 um
=============  ===========  ===========  ==========================

Results
=======

The layout figures below are from each stage's summary report (make-4 is run
08, make-5 this run). Overflow is the total of the final congestion report.

===========  ======  ========  =======  ========  ===========  =======  ===========
Level        Run     WNS (ps)  Hold     Overflow  Utilization  Cells    Cell area
===========  ======  ========  =======  ========  ===========  =======  ===========
bce_bank     make-4  +43.0     +10.9    1,348     54.1%        33,239   4,385.1 um2
bce_bank     make-5  +43.0     +10.9    1,348     54.1%        33,239   4,385.1 um2
bce_tracker  make-4  +38.5     +14.1    2,557     51.8%        37,699   5,369.3 um2
bce_tracker  make-5  +36.7     +14.2    4,130     51.2%        39,189   5,588.4 um2
dunnart_bce  make-4  +152.6    +8.5     547       80.6%        9,450    1,174.6 um2
dunnart_bce  make-5  +160.6    +6.4     95        80.6%        9,476    1,166.4 um2
===========  ======  ========  =======  ========  ===========  =======  ===========

The project's own checks of the routed design ran on the layouts of this
run (make own-checks). All passed except the cell counts.

=====================================  ====================  =======================
Check                                  Figure                Limit
=====================================  ====================  =======================
Flat setup slack, SS and FF            +36.7 ps, +296.0 ps   at least 0
Flat hold slack, SS and FF             +36.9 ps, +14.0 ps    at least 0
Worst path across a boundary, SS       setup +187.2 ps,      at least 0
                                       hold +58.6 ps
Flat skew, top to partition registers  38.3 ps (u_bank0)     50 ps
Scan shift, every chain                22 of 22 chains       all
Four-state reset simulation            7 of 7 outputs        all known
Cells as placed                        181,621               about 109,000
Utilization, bank and tracker          54.25%, 51.26%        54% and 52%
Strips and channels                    11.61 um, 2.16 um     at most 12 um
SLVT share of cells                    0.43%                 at most 25%
Hold-buffer share of cell area         0.85%                 under 10%
=====================================  ====================  =======================

B-Stepping Count
================

With the hold uncertainty raised to 10 ps, no endpoint fails hold at SS or
FF at any level. Fifteen pins of the bank, on four nets, are above 150 ps at
SS (none at FF), against a budget of 1,340 changes (4% of 33,503 instances).
The tracker and the top have none. Raising the uncertainty by 5 ps lowered
the worst hold slack by exactly 5 ps at every level and corner, so the
A-stepping closure must keep at least 5 ps of hold slack at 5 ps uncertainty
for the ECO to need no hold buffer. The routed levels keep about 9 ps more
than that at FF.

Not Run
=======

The sign-off command's whole runs of this layout are recorded in run 11.
The bank's run at commit 90bf121 was made on the same routed DEF.
