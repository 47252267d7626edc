============================
Run 18: Release 1.1 Sign-off
============================

Release 1.1 was built by ``make -j3 signoff`` at commit 67790aa, from a
clean clone of the repository into an empty build folder, on 15 cores with
47 GB of memory and 24 GB of swap, to which 16 GB more were added while the
tops ran. The layouts of both revisions took 7 minutes (three jobs of
four threads). The sign-off command then ran all six configurations as
releases (``signoff run signoff/CONFIG.toml --release``), the four
partitions side by side at four threads each, with the own checks of both
revisions and the hand-off views beside them, and the two tops side by side
at four threads each once their partitions had passed. The whole run took 2 hours 14 minutes: layouts to 19:27, own checks and
hand-off views to 19:45, partitions' runs to 20:25 and the tops' runs to
21:34.

A first start at commit 0d22b4f was stopped during its partitions' runs,
before any of them ended, because a frozen check of the B tracker on the
layouts of run 17 failed: the ECO resized one inverter, and legalizing the
wider cell moved it 0.486 um along its row. The B tracker's configuration
now allows that cell by name (commit 67790aa), and the release started
again from an empty build folder. Its layouts have the GDS hashes of run
17's build at every level, as below.

=============  ==================  ==================
Level          A-stepping GDS      B-stepping GDS
=============  ==================  ==================
bce_bank       3971a163513e8313    bf15e6fa63d4c5b6
bce_tracker    f6a679532c3e5a22    1887048514060e38
dunnart_bce    f5dc027b60a5cf8f    50712b81e6645573
=============  ==================  ==================

Results
=======

The verdicts and main figures of the release runs are listed below. Slack
is the worst over SS, TT and FF in both modes, at 5 ps hold uncertainty for
the A levels and 10 ps for the B levels. Power and IR drop rest on the
register files' typical-only views and are estimates.

=============  =========  ==========  =========  =======  ========  ==========
Configuration  Verdict    Setup       Hold       IR drop  Power     Mutants
=============  =========  ==========  =========  =======  ========  ==========
bce_bank       PASS       +56.3 ps    +14.5 ps   0.105%   17.3 mW   30/30, 18/20
bce_tracker    PASS       +49.9 ps    +6.2 ps    0.203%   18.5 mW   30/30, 19/20
dunnart_bce    PASS       +139.6 ps   +11.4 ps   0.673%   92.5 mW   29/30, 18/20
bce_bank_b     PASS       +56.3 ps    +9.5 ps    0.105%   17.3 mW   30/30, 18/20
bce_tracker_b  PASS       +49.9 ps    +0.9 ps    0.203%   18.5 mW   30/30, 19/20
dunnart_bce_b  PASS       +139.6 ps   +6.4 ps    0.673%   92.5 mW   29/30, 18/20
=============  =========  ==========  =========  =======  ========  ==========

The record check passed at every level (``record 20 of 20 items passed``),
so every main figure lies within 2% of the figures recorded in run 17. The
A-stepping keeps at least 5 ps of hold slack at 5 ps uncertainty at every
level (14.5, 6.2 and 11.4 ps), the margin that the B-stepping needs
(Dunnart-BCE Specification, section 11.1). The tracker keeps it by 1.2 ps,
and the B tracker's hold slack at 10 ps is +0.9 ps.

The own checks of the B-stepping passed (``own checks, B-stepping: 0
failed``), the proofs of all three B netlists included. Those of the
A-stepping failed one check, the failing case of the bank's scan shift
simulation, whose sed script named flops of the old bank netlist and so
changed nothing. The script now names the flops at stage 100 of chain 0 and
stage 600 of chain 1 of the rebuilt netlist (commit d0d8055, which changes
no layout input), and the A-stepping's own checks ran again on the same
build: ``own checks: 0 failed``. The hand-off views of both revisions were
written (30 files each, with their hashes).

The flat checks gave setup +36.6 ps and hold +35.1 ps at SS and +6.0 ps at
FF with the A constraints, and +30.1 and +1.0 ps of hold with the B
constraints. The skew from the top's registers to the partitions' is 30.4
ps at most. The B-stepping count found 7 pins in the bank and 13 in the
tracker above 150 ps on the A layouts, and none on the B layouts, and no
hold endpoint below zero at 10 ps in either.

Mutant Survivors
================

The mutants drawn from the new RTL differ from those of run 16. The
survivors of the release runs are listed below with what is known of them.

=======  =====  ===============================================  ==========================================
Level    Num    Change                                           Status
=======  =====  ===============================================  ==========================================
bank     94     cfg_held loaded while the handshake waits        free: a write reaches the core within the
                                                                 window that the interface leaves open
                                                                 (run 14)
bank     101    the bank's cfg_valid rises without a transfer    not visible at the top's ports (below)
tracker  92     the tracker's configuration valid at once        caught on a scratch copy by the ring
                after a core reset                               reset run's joint reset (commit 3e47e52)
top      32,    ``started`` set by the ring reset in u_bank2     not visible at the ports (below); the same
         107    and in u_tracker                                 change in u_bank0 fails the ring reset run
top      105    u_bank1 captures in every cycle of a request     caught by the crossing check of the make
                                                                 rules on a scratch copy, not by the
                                                                 sign-off bench
=======  =====  ===============================================  ==========================================

Every node's handshake is the same logic on the same clocks and resets, so
after the first ring reset the bank's cfg_valid and the tracker's rise in
the same clk cycle. The bank's cfg_valid reaches the ports only through its
ready, which the top ANDs with the tracker's, so survivor 101 shows only at
the bank partition's own ready port. With the ring held in reset after a
core reset, a scratch copy showed 192 cycles with every bank ready and the
tracker not, and fe_ready low throughout.

The first round after a ring reset starts at the first accepted ring edge,
and the first whole transfer ends about three ring edges later. A read
whose command enters at that first edge reaches node k k edges later, so
only u_bank0 (node 1) can be read before the first transfer ends. Survivors
32 and 107 sit in u_bank2 (node 4) and u_tracker (node 3), where every
read comes after the first transfer and shows the same snapshot with or
without the change.

Survivor 105 makes a node capture both held words while its request is
high, so it can take a configuration word at the edge after the ring side
changes it. The values stay within what the interface allows, so the
sign-off bench cannot see it, but the crossing check of the make rules
reports it (a copy with the change in every node failed the ring and core
reset runs at u_bank0)::

    cfg_held 081048aa captured at 248168, held 081048e8 and 081048e8 at the
    two clk edges before

Excerpts
========

Bank, A-stepping::

    PASS  mutants      2 of 2 items passed, 3168 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bce_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Tracker, B-stepping::

    PASS  frozen       7 of 7 items passed, 322 s
            note: placement: frozen.except allows 1 changes
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bce_tracker_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Top, A-stepping::

    PASS  mutants      2 of 2 items passed, 4173 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dunnart_bce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Top, B-stepping::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dunnart_bce_b: 31 passed; not applicable: antenna, rebuilt, faults

The summary that make signoff printed at the end::

    bce_bank         exit 0  SIGNOFF PASS bce_bank: 29 passed; ...
    bce_tracker      exit 0  SIGNOFF PASS bce_tracker: 29 passed; ...
    dunnart_bce      exit 0  SIGNOFF PASS dunnart_bce: 30 passed; ...
    bce_bank_b       exit 0  SIGNOFF PASS bce_bank_b: 30 passed; ...
    bce_tracker_b    exit 0  SIGNOFF PASS bce_tracker_b: 30 passed; ...
    dunnart_bce_b    exit 0  SIGNOFF PASS dunnart_bce_b: 31 passed; ...
    own-checks       exit 2  make[2]: *** [Makefile:158: own-checks] Error 1
    own-checks-b     exit 0  own checks, B-stepping: 0 failed
    handoff          exit 0  handoff: 30 files listed in build/handoff/b/files.sha256

CI
==

``.ci/run`` ran from a clean clone of commit c9d72e2 with an empty HOME, the
test added after the release included: 20 passed, 0 failed, in 16 minutes
37 seconds. Its mutants check of the top gave the same three survivors as
the release runs (32, 105 and 107). After the make rules were tidied
(commits 4487b5e and 19b09d5), it ran again from a clean clone of 19b09d5:
20 passed, 0 failed, in 19 minutes 25 seconds.

Not Checked
===========

The first start's runs were stopped and are not counted. The A-stepping's
own checks were judged on their second run, at commit d0d8055, on the same
build. The sign-off command's mutants checks measured the bench of commit
67790aa; a test added after the release is shown on scratch copies only.
