=================================
Run 28: Release 1.3 Sign-off
=================================

Release 1.3's layouts were complete in run 27, but the locked testbench
still expected release 1.2's buffer-flood figures. The locked testbench now
expects 21 updates applied and 11 dropped in each of its two floods, which
is what forced writeback gives once more than 4 entries are in use
(Dunnart-BCE Specification, section 5.4). It was copied into tb/ unchanged
(commit d9c04a5), the pending list and the bench's listed misses went, and
`make sim-verilator` passed all 11 bench runs. No RTL, constraint or flow
file changed, so the layouts were built again rather than changed.

1 Build
=======

A clone of commit 777a60f inside the workspace, so that the lock check
compares the project with the lock, was built into an empty build folder.
``make -j3 layouts`` took 6 minutes. Every GDS has run 27's hash.

=========================  ================
GDS                        sha256 (prefix)
=========================  ================
bce_bank (A and B)         ecc8c3d56bd468e0
bce_tracker                2c5ba4a0554b04c9
dunnart_bce                d152ce21b6480ca4
b/bce_tracker              b06215b14651844c
b/dunnart_bce              f4e1bfbc4fa83be2
=========================  ================

Runs of the sign-off command with ``--record`` on the figure-giving checks
(bench, size, placement, routing, power, slack, sdc, constrained,
exceptions) gave every figure of runs/signoff.csv unchanged, so the record
was not written again. The tops' power check in those runs needs the
partitions' reports and gave an error there; their power stays as run 27
recorded it, which the release runs matched (87.083 mW).

2 Release
=========

``make -j3 signoff`` ran for 1 h 36 min on 15 cores with a 40 GB swap file.
The partitions' runs ended after 39 to 51 minutes and the tops' after
94 and 97 minutes, their mutants checks taking 2,731 s (A) and 2,664 s (B).

==============  =============  =============  ===============
Level           A-stepping     B-stepping     Checks passed
==============  =============  =============  ===============
bce_bank        SIGNOFF PASS   SIGNOFF PASS   29 and 30
bce_tracker     SIGNOFF PASS   SIGNOFF PASS   29 and 30
dunnart_bce     SIGNOFF PASS   SIGNOFF PASS   30 and 31
==============  =============  =============  ===============

The lock check passed at every configuration, as did the tops' levels
check and every record check. The own checks of both revisions reported 0
failed, with the lock-step comparison (54 runs, no difference), the
sustained workload (64 seeds, no drop, and 5 of 5 dropping seeds on
release 1.2's RTL) and the B netlists' equivalence proofs among them. The
hand-off wrote 30 files for each revision. The timing, IR drop, power and
cell figures equal run 27's.

The release was made again from a clone of commit cb63402, which adds the
two directed bank runs of section 3, into an empty build folder on a newly
started machine. ``make -j3 layouts`` gave the same six GDS hashes, and
``make -j3 signoff`` (1 h 24 min) gave SIGNOFF PASS as a release at all six
configurations, the lock check passing (3 of 3 items), with both
revisions' own checks reporting 0 failed and 30 hand-off files a revision.
The top's mutants check took 2,412 s there. No record runs were made
beside it.

3 Coverage and Mutants
======================

The release counts coverage and mutants on the locked bench alone.

=============  ========  ==========  ============  ==============
Configuration  Lines     Branches    Mutants       Control
=============  ========  ==========  ============  ==============
bce_bank       326/326   121/121     29/30 (≥ 26)  17/20 (≥ 14)
bce_tracker    398/398   122/122     30/30         20/20
dunnart_bce    827/827   258/258     27/30         16/20
=============  ========  ==========  ============  ==============

The survivors were read from each run's mutants table. Two of the bank's
were new: mutant 10 holds bit 6 of lookup port 3's hit compare index at 1,
and mutant 99 leaves entry 8's idle count running through a fill. Two
directed bank runs now catch them (commits 297853c and cb63402):
``lookup_ports`` (3,584 checks in 4,398 cycles) and ``idle_restart`` (2,176
checks in 17,280 cycles), each with a mutant case in tests/cases/mutants/
that fails it. The bank's mutants 94 and 103 lie in cfg_xfer, whose effect
stays inside the interface (run 24).

At the top, mutants 31, 97, 99 and 105 are caught by the directed bank runs
of run 24 and mutant 107 is not visible at the ports. Mutant 0 (the
saturation of nibble 1 at write-buffer entry 8 with sum[0] held at 1) and
mutant 1 (the oldest-entry select of entry 12 with its blocking term from
entry 3 held at 0) are caught by two later directed bank runs (commits
2881381 and 6de10fe): ``counter_saturation`` (5,120 checks in 6,582
cycles, 3.5 s) fails on mutant 0 at a CTR_THRESHOLD of 1, and
``writeback_order`` (3,072 checks in 4,091 cycles, 2.1 s) on mutant 1 in
the merged writeback. No sign-off mutants run was made with any of the new
directed runs in the extra bench, whose seven runs took about 38 s then.

4 Not Checked
=============

The reports of these runs were read when they ended and are not kept. The
directed writeback test places its entries at 0 to 2, not at the entries
its labels name, ``idle_restart`` checks only that no writeback starts too
early after a fill, and ``lookup_ports`` holds rows only in entries 0, 1,
14 and 15.
