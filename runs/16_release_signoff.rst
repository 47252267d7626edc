==========================================
Run 16: Release Sign-off of Both Revisions
==========================================

Release 1.0 was built by ``make signoff`` from a clean clone of the
repository into an empty build folder. The layouts of both revisions were
built at commit 2468846 (make layouts, 7.5 minutes, three jobs of four
threads). The checkout then moved to commit 8cd11ff, which adds the B
partitions' record and runs the two tops one after the other and changes no
layout input, and ``make signoff`` ran all six configurations as releases
(``signoff run signoff/CONFIG.toml -j 4 --release``), the four partitions
side by side and the tops after them, with the own checks of both revisions
in a free slot and the hand-off views last.

Three steps were taken by hand during the run, each with the make rule's
own command. The B tracker's release failed its frozen check (below), so its
configuration was corrected (commit 44a7f69) and its release run repeated
(-j 6). The B top's record was written by a run of its figure-giving checks
with ``--record`` once the B partitions' release runs had passed, because
the top's power counts their runs (commit 2111a79), and the checkout moved
to that commit before the B top's release run started. To finish within the
session, the make processes were then stopped, the A top's run going on,
and the B top's release run was started by hand (-j 5) as soon as the B
tracker's repeat had passed, beside the A top's, with 24 GB of swap added
against the memory of the two mutants checks. The hand-off views were made
by hand with make handoff.

Results
=======

The verdicts and main figures of the release runs are listed below. Slack
is the worst over SS, TT and FF in both modes, at 5 ps hold uncertainty for
the A levels and 10 ps for the B levels. Power and IR drop rest on the
register files' typical-only views and are estimates.

=============  =========  ==========  =========  =======  ========  ==========
Configuration  Verdict    Setup       Hold       IR drop  Power     Mutants
=============  =========  ==========  =========  =======  ========  ==========
bce_bank       PASS       +60.7 ps    +10.3 ps   0.105%   17.3 mW   30/30, 18/20
bce_tracker    PASS       +45.0 ps    +13.0 ps   0.203%   18.5 mW   30/30, 20/20
dunnart_bce    PASS       +161.6 ps   +7.7 ps    0.673%   92.4 mW   30/30, 15/20
bce_bank_b     PASS       +60.7 ps    +5.3 ps    0.105%   17.3 mW   30/30, 18/20
bce_tracker_b  PASS       +45.0 ps    +8.0 ps    0.203%   18.5 mW   30/30, 20/20
dunnart_bce_b  PASS       +161.6 ps   +2.7 ps    0.673%   92.4 mW   30/30, 15/20
=============  =========  ==========  =========  =======  ========  ==========

The own checks of both revisions passed (``own checks: 0 failed`` and
``own checks, B-stepping: 0 failed``). The A-stepping keeps at least 5 ps of
hold slack at 5 ps uncertainty at every level (10.3, 13.0 and 7.7 ps, at
FF), the margin that the B-stepping needs (Dunnart-BCE Specification,
section 11.1). The flat checks of the B layouts gave setup +36.7 ps and hold
+31.9 ps at SS and +9.0 ps at FF, with skew 38.3 ps, and the B-stepping
count found no hold endpoint below zero and no pin above 150 ps at any
level.

The release build is the third build of the same layout inputs (run 13).
Its A layouts and B partitions have the GDS hashes of the two builds of run
13, and its B top, whose ECO changed after run 13 (no hold margin), has the
hash of the working build's (6c75e377a363e41c).

Cause and Fix
=============

A rehearsal of all six configurations with ``--record`` came first, at
commit f7e2bc1. It seeded the record of the B partitions, and showed three
faults, each fixed before the release:

- The B partitions' frozen check failed on an exception for fill that named
  no change, since the placement comparison never counts fill. The
  exception was dropped (commit 916012a).
- A release cannot record (``SIGNOFF ERROR: CI and releases compare figures
  with the record; write it in a run of your own``), so make signoff runs
  releases and takes ``SIGNOFF_FLAGS=--record`` for a recording run.
- Two top runs at once ran out of memory in the mutants check, where each
  equivalence process held 7 to 9 GB, and the kernel ended two of them. The
  tops now run one after the other.

The release showed a fourth. Where the ECO changes nothing, the B layout
equals the A layout byte for byte, and the frozen check stops with
``error run: frozen.start is the final layout itself``. The B tracker and
the B top are now frozen against the A layout as routed, before fill
(4_route.def), which holds every start cell, the clock tree, pins and
outline; fill is in no frozen kind. The B bank, whose layout differs, kept
the A final layout as its start. The sign-off command's design check also
failed the bench before the release, for binding the crossing check inside
the design (``fail bench/inside``), so that check moved to a file that only
the make rules read (commit 2468846).

Excerpts
========

Bank, A-stepping::

    PASS  slack        36 of 36 items passed, 765 s
    PASS  mutants      2 of 2 items passed, 3052 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bce_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Tracker, A-stepping::

    PASS  mutants      2 of 2 items passed, 3491 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bce_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Bank, B-stepping (frozen figures: 4 cells added, none removed, resized or
moved, 8 nets routed again)::

    PASS  frozen       6 of 6 items passed, 299 s
    PASS  slack        36 of 36 items passed, 1879 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bce_bank_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Tracker, B-stepping, first release run and repeat::

    ERROR frozen       0 of 1 items passed, 12 s
            error run: frozen.start is the final layout itself
    SIGNOFF FAIL bce_tracker_b (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 266 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bce_tracker_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks of both revisions::

    own checks: 0 failed
    own checks, B-stepping: 0 failed
    handoff: 30 files listed in build/handoff/b/files.sha256

Top, A-stepping::

    PASS  slack        42 of 42 items passed, 595 s
    PASS  drc          3 of 3 items passed, 4156 s
    PASS  mutants      2 of 2 items passed, 4318 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dunnart_bce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Top, B-stepping::

    PASS  frozen       6 of 6 items passed, 86 s
    PASS  electrical   13 of 13 items passed, 92 s
    PASS  slack        42 of 42 items passed, 93 s
    PASS  equiv        6 of 6 items passed, 638 s
    PASS  mutants      2 of 2 items passed, 3456 s
    PASS  drc          3 of 3 items passed, 3473 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dunnart_bce_b: 31 passed; not applicable: antenna, rebuilt, faults

Not Run
=======

The B top has no job of the equivalence checker. The strict crossing check
(make sim-crossing-strict) fails and stays a listed miss (signoff/pending).
CI's test command ran from a clean clone of commit 2111a79 with an empty
HOME, beside the release runs: 18 of its 19 checks passed, and the top's
sign-off check stopped in its goals check, on the locked die-area goal,
which only a run with the layout measures. CI now leaves the goals out
(commit 2ff7675). The whole test command then ran from a clean clone of
commit 288685b with an empty HOME: 19 passed, 0 failed, in 18 minutes 51
seconds.
