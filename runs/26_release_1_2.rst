============================
Run 26: Release 1.2 Sign-off
============================

Release 1.2 was built by ``make -j3 signoff`` at commit cdc2b47, from a
clean clone of the repository into an empty build folder, on 15 cores with
47 GB of memory and 40 GB of swap, started at 11:14:54 UTC on 2026-12-21
(the fourth start, below). The layouts of both revisions, the ECO
included, took 7 minutes (11:14:54 to 11:22:13). The sign-off command
then ran all six configurations as releases (``signoff run signoff/CONFIG.toml --release``),
the four partitions side by side at four threads each, with the own checks
of both revisions and the hand-off views beside them, and the two tops side
by side at four threads each (SIGNOFF_CORES_TOP at its default of 4) once
their partitions had passed. The whole run took 2 h 57 min (11:14:54 to
14:12:19 UTC): 7 minutes of layouts; the partitions' runs to 12:30 and 12:31 (banks) and 12:44 and
12:50 (trackers), with the own checks (to 11:52 and 11:56) and the hand-off
views (to 12:03) beside them; and the tops, the B top from 12:44 to 14:05
and the A top from 12:50 to 14:12. Each top's mutants check took 81
minutes (4,885 and 4,859 s) and its drc check 78. The record runs below
ran beside the release at three threads each, the B partitions' for about
35 minutes from 11:15 and the tops' for about 20 minutes from 13:08. About
7 GB of swap was in use when sampled from 13:29 on; memory was not sampled
before.

Earlier Starts
==============

A first start at commit 84d6b30 was stopped during its tops' runs. Its
layouts had run 25's GDS hashes at every level of both revisions, both sets
of own checks passed and the hand-off views were written. The A bank, the A
tracker and the B tracker gave SIGNOFF PASS, and the B bank SIGNOFF FAIL on
one item of the electrical check, in both modes at SS::

    FAIL  electrical   11 of 13 items passed, 1632 s
            fail slew/func/SS: 1 pins over; worst _48347_/C 0.1501 ns (at most 0.15)
            fail slew/shift/SS: 1 pins over; worst _48347_/C 0.1501 ns (at most 0.15)

The pin is a load of net _12149_, driven by an OR5x2 with five loads and
16.7 fF of wire. The flow's own extraction, which the ECO reads, gives it
149.71 ps, so the ECO saw no miss there. The electrical check had not been
run on the B layouts of run 25, whose record runs left it out.

The ECO now counts and repairs transitions against the B limit less 2%
(147 ps), and its closing check still holds the limit itself (commit
cdc2b47). A scratch ECO of the bank with the change, on the same A layout,
repaired 21 pins where it had repaired 13, and the sign-off command's
electrical and frozen checks then passed on it (``--only
electrical,frozen``). The first start's tops were stopped, since the B top
contains the B bank. Its A top had passed 20 checks when it was stopped,
electrical, slack and power among them, and its own power (without the
partitions) was 4.779 mW against the 4.749 mW of release 1.1's top that run
25 had used to compute the record.

The release then started again at commit cdc2b47, from a new clean clone
and an empty build folder. That second start laid out every level with the
GDS hashes given below, and its four partitions gave SIGNOFF PASS with both
sets of own checks passing, but the machine was shut down while its tops
ran. A third start from a new clean clone, with
``SIGNOFF_FLAGS="--release --record"``, was stopped after its layouts,
because the sign-off command refuses to record in a release run ("CI and
releases compare figures with the record; write it in a run of your own").
The figures were then recorded by runs of their own on that third start's
layouts, which have the same GDS hashes (Results, below).

The fourth start, from a new clean clone of commit cdc2b47 into an empty
build folder, is the release build of this record.

Layouts
=======

The A layouts have run 25's GDS hashes at every level, so the layout
pictures of run 25 show them. The B layouts differ by the ECO's changes.

=============  ==================  ==================
Level          A-stepping GDS      B-stepping GDS
=============  ==================  ==================
bce_bank       c8086d3a0055e1bf    d1b3256cfb4f8d1f
bce_tracker    b407cd26be900481    bbf43f8957c4f2cf
dunnart_bce    39ad380d88be8af9    13d055ebbee797cb
=============  ==================  ==================

The ECO found 21 pins above 147 ps in the bank and 77 in the tracker at SS
(13 and 65 above 150 ps), and no hold endpoint below zero at 10 ps. It
added three buffers, resized one cell and swapped two in the bank (6 of
30,538 instances, 0.02%), and added ten buffers, resized six cells and
swapped one in the tracker (17 of 33,567, 0.05%). The top has no pin above
147 ps and was not changed.

Results
=======

The verdicts and main figures of the release runs are listed below. Slack
is the worst over SS, TT and FF in both modes, at 5 ps hold uncertainty for
the A levels and 10 ps for the B levels. Power and IR drop rest on the
register files' typical-only views and are estimates.

=============  =======  ==========  =========  =======  ==========  ================  ===================
Configuration  Verdict  Setup (ps)  Hold (ps)  IR drop  Power (mW)  Mutants, control  Longest check (min)
=============  =======  ==========  =========  =======  ==========  ================  ===================
bce_bank       PASS     +24.0       +13.1      0.104%   17.29       30/30, 18/20      68
bce_tracker    PASS     +31.2       +13.8      0.203%   13.93       30/30, 20/20      88
dunnart_bce    PASS     +141.4      +13.1      0.672%   87.88       29/30, 16/20      81
bce_bank_b     PASS     +24.1       +8.1       0.104%   17.29       30/30, 18/20      69
bce_tracker_b  PASS     +31.2       +8.8       0.203%   13.93       30/30, 20/20      82
dunnart_bce_b  PASS     +141.4      +8.1       0.672%   87.88       29/30, 16/20      81
=============  =======  ==========  =========  =======  ==========  ================  ===================

Every run passed each of its checks that applies. The command found these
not applicable: antenna ("the kit has no antenna rules"), rebuilt (no
[[rebuilt]] view is listed), faults (no [[fault]] is listed), frozen at
the A levels (the configuration freezes nothing) and levels at the
partitions (no macro is a hardened block). The longest check was mutants in
the banks and the tops and the constraint audits (sdc, clocks and
constrained, which end together) in the trackers; checks run side by side,
so their times overlap.

Each release run passed its record check, which compares its figures with
``runs/signoff.csv``. The sign-off command refuses to record in a release
run, so release 1.2's figures were recorded by runs of their own, each
into its own folder: ``--only size,placement,routing,power,slack
--record`` for bce_bank_b and bce_tracker_b, on the third start's layouts
(the same GDS hashes), and ``--only power --record`` for dunnart_bce and
``--only size,placement,routing,power,slack --record`` for dunnart_bce_b,
on this build once its partitions' release runs had ended. They changed
these rows of the record: the B bank's setup slack from 0.024011 to
0.024139 ns, power from 17.2918 to 17.2919 mW, cell area from 4,364.8 to
4,364.95 um2 and wire length from 319,902 to 319,907 um; the B tracker's
cell area from 5,261.76 to 5,261.86 um2, power from 13.9339 to 13.9338 mW
and wire length from 276,743 to 276,724 um; and the tops' power from
87.8502 to 87.8804 mW (A) and from 87.8503 to 87.8811 mW (B), now counted
from the new partitions' runs rather than computed with release 1.1's own
top power (run 25). The other rows stand as run 25 recorded them on layouts
with the same GDS hashes at the A levels.

The own checks of both revisions passed (``own checks: 0 failed`` and
``own checks, B-stepping: 0 failed``), each with its failing cases failing,
the lock-step comparison with release 1.1's RTL (every bench run, 0
differences) and the proofs of all three B netlists included. The hand-off
views of both revisions were written (30 files each, with their hashes).
Their main figures are listed below.

=====================================  ========================  =======================
Check                                  A-stepping                B-stepping
=====================================  ========================  =======================
Flat setup slack at SS                 +11.9 ps                  +12.0 ps
Flat hold slack at SS and FF           +32.3, +13.0 ps           +29.0, +8.4 ps
Flat skew, top to partition registers  25.2 ps                   25.2 ps
Cells as placed                        164,471 (plan 164,600)    164,493
Hold buffer share of cell area         1.47%                     1.47%
SLVT share of cells                    0.39%                     0.39%
Strips, channels                       11.61 um, 2.16 um         as A
B-stepping count at SS                 13 and 65 pins above 150  no pin above 150 ps, no
                                       ps (bank, tracker)        hold endpoint below 0
=====================================  ========================  =======================

The B tracker's worst hold slack, +8.8 ps at FF with 10 ps of
uncertainty, lies in the same place in both modes: scan paths from one
tracked block's flop straight into the next block's scan input (QN into
SI, with no logic between), where the capturing flop sits behind its own
block's clock gate on a leaf clocked later than the launching one (0.1419
against 0.1194 ns at FF on the worst path). The five worst endpoints of the
functional mode at FF, read from the release run's hold report, are listed
below.

======================================  =======================================  ==========
Startpoint                              Endpoint                                 Slack (ps)
======================================  =======================================  ==========
u_checkpoint.g_block[71].checkpoint[6]  u_checkpoint.g_block[72].checkpoint[2]   +8.8
u_flush.flush_select[105]               u_blocks.g_block[117].seq[0]             +9.2
u_checkpoint.g_block[69].checkpoint[0]  u_checkpoint.g_block[70].checkpoint[0]   +9.2
u_checkpoint.g_block[87].checkpoint[6]  u_checkpoint.g_block[86].checkpoint[9]   +9.3
u_checkpoint.g_block[99].checkpoint[8]  u_checkpoint.g_block[100].checkpoint[8]  +9.4
======================================  =======================================  ==========

At SS the worst is +28.1 ps. Release 1.1's thinnest path, scan_in[0] into
a flop 111 um away at +0.87 ps in the B tracker, is gone, since the chains
now start at the flop nearest scan_in: the tracker's worst path from a
scan input in the functional mode at FF, scan_in[3] into
u_ring.u_node.out_word[15], keeps +10.7 ps.
The A tracker keeps +13.8 ps at 5 ps of uncertainty, against release 1.1's
+6.2 ps.

Area and Power
==============

The cells as placed, cell area and power of each level before (release 1.1,
run 18) and after are listed below for the A-stepping. Cells are the own
check's count, without fill, decap, taps and ties. Power is the sign-off
command's at TT under the workload.

===========  ==================  ==================  ==================================
Level        Cells as placed     Cell area (um2)     Power (mW)
===========  ==================  ==================  ==================================
bce_bank     33,239 -> 30,274    4,388.7 -> 4,364.7  17.3 -> 17.29
bce_tracker  38,898 -> 33,385    5,596.7 -> 5,261.3  18.5 -> 13.93
dunnart_bce  9,476 -> 9,990      1,181.9 -> 1,205.9  92.5 -> 87.88, with the partitions
Block        181,330 -> 164,471  24,333 -> 23,926
===========  ==================  ==================  ==================================

Release 1.1's cell areas are its recorded figures (``runs/signoff.csv`` at
commit 67790aa, run 17), and its power run 18's. The block's cell area
counts four banks. The B-stepping's figures are within 0.6 um2 and 0.001
mW of the A-stepping's at each level.

The units of the bank and the tracker are listed below, as make units
counts them with every module kept, in release 1.1 (run 12, the
specification's section 2.3 at commit 67790aa) and in release 1.2 (the
same count on the area-recovery RTL, Dunnart-BCE Specification, section
2.3). Kept borders stop logic from being shared between modules, so the
units add up to a little more or less than the flat netlist.

=====================================  ===========  ===========
Bank unit                              Release 1.1  Release 1.2
=====================================  ===========  ===========
Lookup arbiter and input registers     738          736
WCB storage                            1,584        1,584
WCB entry update and writeback read    15,421       14,895
WCB merge of the four update ports     1,159        1,143
WCB forward to the four lookups        3,953        3,846
WCB register clock gates               none         32
Age order                              425          425
Fill and writeback control             2,089        2,073
Vote                                   1,403        1,297
Ring node with status                  1,225        1,229
Array clock gates                      12           12
Bank level                             308          311
Units                                  28,317       27,583
Flat netlist                           28,384       26,630
As placed                              33,239       30,274
=====================================  ===========  ===========

=====================================  ===========  ===========
Tracker unit                           Release 1.1  Release 1.2
=====================================  ===========  ===========
Per-block state                        16,589       15,010
Record and payload write               1,232        1,206
Checkpoints                            9,052        6,464
Flush and squash select                1,309        1,439
Retire queue and training source       1,329        1,276
Counts                                 4,809        3,758
Priority and throttle                  600          581
Ring node                              1,035        1,034
Array clock gates                      6            6
Tracker level                          272          19
Units                                  36,233       30,793
Flat netlist                           33,333       28,552
As placed                              38,898       33,385
=====================================  ===========  ===========

Run 12's table counted the tracker as placed on an earlier layout (39,189);
the release 1.1 build placed 38,898. The top's units changed by a few
cells only (3,391 against 3,333). Its cells as placed grew from 9,476 to
9,990 mostly by hold buffers, 1,086 against 495 in run 12's count
(Dunnart-BCE Specification, section 2.4).

Mutant Survivors
================

The release runs' mutants checks count the design's own bench alone. Their
survivors are those of run 24, where each was worked through the RTL to
the ports, and the numbers are each level's own draw.

=======  ======  =============================================  ===========================================
Level    Number  Change                                         Verdict (Runs, run 24)
=======  ======  =============================================  ===========================================
top      31      test pin of the idle count gate of entry 9     caught by the directed bank tests
                 in u_bank3 inverted                            (writeback_pairs)
top      97      idle count gate of entry 1 in u_bank0 always   caught by writeback_pairs
                 enabled
top      99      every ring write to u_bank0 also loads         caught by registers
                 WB_IDLE
top      105     u_bank1's core side captures in every cycle    caught by status_age
                 of a request
top      107     ``started`` set by the ring reset in           not visible at the ports
                 u_tracker
bank     94      held configuration loaded in every ring        free within the interface
                 cycle but the one that toggles the request
bank     103     cfg_valid set in every cycle without a         not visible at the top's ports
                 capture
=======  ======  =============================================  ===========================================

The tracker's draw left no survivor. The directed bank tests (``make
sim-bank-ring``) run in the own checks, and the mutants check counts them
as an extra bench outside a release; no run of the mutants check with them
was made on this build.

Excerpts
========

The summary that ``make signoff`` printed at its end::

    bce_bank         exit 0  SIGNOFF PASS bce_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    bce_tracker      exit 0  SIGNOFF PASS bce_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    dunnart_bce      exit 0  SIGNOFF PASS dunnart_bce: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    bce_bank_b       exit 0  SIGNOFF PASS bce_bank_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    bce_tracker_b    exit 0  SIGNOFF PASS bce_tracker_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    dunnart_bce_b    exit 0  SIGNOFF PASS dunnart_bce_b: 31 passed; not applicable: antenna, rebuilt, faults
    own-checks       exit 0  own checks: 0 failed
    own-checks-b     exit 0  own checks, B-stepping: 0 failed
    handoff          exit 0  handoff: 30 files listed in build/handoff/b/files.sha256

The B bank's electrical check, which failed the first start: its line in
the run's log, then two of its items in the run's report.json::

    PASS  electrical   13 of 13 items passed, 2403 s
    slew/func/SS: 0 pins over; worst _47308_/A 0.1443 ns (at most 0.15)
    slew/shift/SS: 0 pins over; worst _47308_/A 0.1443 ns (at most 0.15)

The A top's IR drop and goals, in the same form::

    PASS  ir           2 of 2 items passed, 1910 s
    drop/VDD: 0.67229 % (at most 1.5), 4.71 mV at u_bank1 (170.424, 58.664)
    drop/VSS: 0.66657 % (at most 1.5), 4.67 mV at u_bank1 (170.424, 58.28)
    PASS  goals        3 of 3 items passed, 0 s
    bench_lookups_per_cycle: 4 (at least 4)
    bench_updates_per_cycle: 4 (at least 4)
    die_area_um2: 67677 (at most 68889)

The lock-step comparison among the own checks::

    lockstep, two-state: 43 runs, 0 failed
    lockstep, four-state: 11 runs, 0 failed

The ECO count of the B bank (own checks, B-stepping)::

    level          instances   added  resized  swapped  moved  removed  changed   share   limit
    bce_bank           30538       3        1        2      0        0        6   0.02%    4.0%

Test Command
============

The test command passed from a clean clone of commit 447fa35, which holds
this record's figures, with an empty HOME and an environment holding only
PATH: 25 of 25 checks in 18 minutes 6 seconds (.ci/run), the clock latency
script's failing case among them.

Not Run
=======

The tracker's and the top's IR drop had not been measured on the new
layouts before this run's release runs (run 25 left them out). No equivalence
proof of the new RTL against release 1.1's was run to a verdict, so the
sameness at the ports rests on the lock-step comparison. Coverage was
measured again by the sign-off command's coverage check at every level, and
no separate coverage run was made.
