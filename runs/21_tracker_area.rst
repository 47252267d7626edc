===========================================
Run 21: Tracker Area, Clock Gates and Flags
===========================================

Release 1.1 synthesizes the tracker to 33,333 cells and places it at
38,048 before the clock tree (38,898 routed), against a goal of about
19,000. Two RTL changes were estimated, built and measured, each on its
own commit: a clock gate per block for the registers that a record loads
together, and one flag per branch for live and low and not resolved. The
estimates are in the specification, section 12.2. For each change the
tracker was synthesized (make synth-bce_tracker), counted by unit (make
units-bce_tracker), proved against its RTL (make
equiv-synth-bce_tracker), simulated (make sim-verilator and make
sim-seeds), placed (make place-bce_tracker) and shifted through every
scan chain on the placed netlist. The second was also taken to a finished
layout, shifted and proved again there, and timed by the sign-off command
(slack and electrical checks only).

Cause and Fix
=============

Every block's thread, seq, checkpoint and predicted directions are loaded
together when the block is recorded, and held until it is recorded again.
In release 1.1 each of these 3,584 flip-flops fed its own QN back through
its hold and record select, about two cells each. Each block now has a
clock gate (bce_clock_gate, enabled by the block's write decode, with
scan_en as its test enable), and each flip-flop keeps only the select
between the two record blocks, one AO32 each. The gates sit in
bce_tracker_blocks, which passes the 128 gated clocks to
bce_tracker_checkpoint.

The count reads the low and resolved flags of a branch only as live and
low and not resolved. A flag holding that term is now loaded on a record
and cleared by every event that cleared live or set resolved, and the
count reads it alone. It resets with live, so the count reads no unknown
flag after a reset.

The event count of review finding AR-02 was estimated at about 5,300
cells against 4,550 for the recount, because a flush can squash up to 254
branches of one thread at one edge, and was not built. Holding seq and
thread inverted gave 901 cells more in a trial synthesis and was dropped.

Results
=======

The units before and after each change are listed below (make units,
hierarchy kept). The release column is run 12's.

=====================================  ===========  ===========  ==========
Unit                                   Release 1.1  Clock gates  Low and
                                                                 unresolved
=====================================  ===========  ===========  ==========
Per-block state                        16,589       15,373       15,010
Record and payload write               1,232        1,176        1,206
Checkpoints                            9,052        6,439        6,464
Flush and squash select                1,309        1,385        1,439
Retire queue and training source       1,329        1,208        1,276
Counts                                 4,809        4,507        3,758
Priority and throttle                  600          582          581
Ring node                              1,035        1,035        1,034
Array clock gates                      6            6            6
Tracker level                          272          14           19
Units                                  36,233       31,725       30,793
Flat netlist                           33,333       29,269       28,552
=====================================  ===========  ===========  ==========

The flat netlist and the placed design are given below. The placed
figures are from build/bce_tracker/reports/2_place_summary.rpt, on the
outline of release 1.1, with ideal clocks, scan flip-flops, 5% OCV and
30 ps of setup uncertainty. The release column is from release 1.1's own
placement.

==========================  ===========  ===========  ==========
Figure                      Release 1.1  Clock gates  Low and
                                                      unresolved
==========================  ===========  ===========  ==========
Flat synthesis, cells       33,333       29,269       28,552
Flip-flops                  5,974        5,974        5,718
Clock gates                 4            132          132
Placed cells                38,048       33,745       32,863
Cell area, um2              5,441.5      5,097.2      4,944.6
Utilization                 50.0%        47.1%        45.8%
Setup slack, ps             +61.8        +51.1        +82.4
Hold slack, ps              +20.8        +16.6        +20.6
==========================  ===========  ===========  ==========

The worst placed path with the clock gates ran from the group counts to
the thread totals (+51.1 ps), and with the flag from a flush select
register to a branch's live flag (+82.4 ps). No reported path runs
through a payload array. The enables of the 128 clock gates were timed on
the second placement alone, with the same constraints. The worst, of block
25, comes from a flush select register through the epoch check and the
write decode::

    Endpoint                               Required  Actual  Slack
    u_blocks.g_block[25].u_gate.u_icg/ENA  964.2     697.2   267.0 (MET)
    u_blocks.g_block[30].u_gate.u_icg/ENA  966.4     686.5   279.9 (MET)

Both synthesized netlists, and the finished layout's netlist of the
second change, were proved equal to their RTL, with scan_en and scan_mode
held at 0 and the registers matched by function.

The finished layout of the second change is compared with release 1.1's
below. The sign-off command's slack check covers SS, TT and FF in both
modes with extracted parasitics, and its figures on paths through the
payload arrays are estimates.

==============================  ===========  ==========
Figure                          Release 1.1  This run
==============================  ===========  ==========
Cells as placed                 38,898       35,211
Hold buffers                    533          1,644
Cell area, um2                  5,588.8      5,212.6
Utilization                     51.2%        48.0%
Setup slack, flow (ps)          +36.6        +33.2
Hold slack, flow (ps)           +5.3         +12.6
DRC markers                     0            0
Setup slack, sign-off (ps)      +49.9        +33.2
Hold slack, sign-off (ps)       +6.2         +11.7
==============================  ===========  ==========

Hold repair added 1,111 buffers more than release 1.1. The gated
flip-flops now take their record data through one select, and 571 of the
new buffers sit on those inputs, because the gated clocks reach their
flip-flops through the gate and up to two more buffers. A clock tree that
starts the gated branches earlier might give some of them back, which was
not tried. The
worst setup path of the finished layout runs into a flush select register
(+33.2 ps, 3.1% of the period).

The bench passed all eleven runs in Verilator after each change, all
sixteen workload seeds passed with no training update dropped, and the
four-state reset run passed. The placed netlist shifted through every
chain, with every gated flip-flop on a chain::

    chain  0  bce_tracker chain 0  clk        1847 stages  inverted  PASS 3694 bits
    chain  1  bce_tracker chain 1  clk        1847 stages  inverted  PASS 3694 bits
    chain  2  bce_tracker chain 2  clk        1846 stages  same      PASS 3692 bits
    chain  3  bce_tracker chain 3  ring_clk    178 stages  same      PASS 356 bits

Not Checked
===========

The first change was placed only. The sign-off command ran only its
slack and electrical checks, on the finished layout of the second change,
and its bench, coverage, mutants, structure, equivalence, power, IR drop,
DRC and LVS checks were not run, nor was the B-stepping ECO. The own check
of cells as placed still holds the tracker to its plan of 39,200 and will
fail on this layout until the plan is taken again. The floorplan check
(make check-floorplan-bce_tracker) fails on the second placement for
utilization alone, because the outline is still that of release 1.1::

    FAIL  utilization 45.9% outside 47.2..55.2%
    ok    scan: 5718 flops, each on exactly one chain of its own clock, none ending on one of 2 synchronizer first stages

Its other items pass. The outline must be derived again from these
figures, with the top's floorplan, before the tracker meets its 52%. The scan shift ran on
the placed netlists with their tap cells removed, and on the finished
netlist as the make rule reads it.

The lock-step comparison of the whole design with release 1.1's RTL was
not run. The tracker alone was compared with release 1.1's tracker RTL
under random traffic at its ports (records that break the parity rule,
resolutions, retirements, flushes of every kind, ring words and core and
ring resets), on every output in every cycle, for 200,000 cycles in each
of four seeds with about 16,500 flush requests each, and no difference was
found. That comparison is not part of the make rules. A copy whose flag
ignored the flush mark differed within 2,100 cycles. A proof of the
netlist with the clock gates against release 1.1's RTL, with registers
free, ended without an answer, with the gates read as cells and as
enables, and proves nothing.
