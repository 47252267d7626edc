=========================
Dunnart-BCE Release Notes
=========================

Release 1.1
===========

Release 1.1 of Dunnart-BCE holds the same two revisions as release 1.0,
built from an RTL in which the configuration handshake runs through a core
reset. The A-stepping is closed at 933.3 MHz at SS, 0.63 V and 100 C. The
B-stepping is the A-stepping's routed layout re-closed by an ECO to a hold
uncertainty of 10 ps and a maximum transition of 150 ps. Both are built by
one ``make signoff`` from a clean checkout at commit 67790aa (Runs, run 18).

1.1 Changes
-----------

The changes since release 1.0 are listed below.

- The acknowledge and the held status word of each configuration handshake
  take no core reset, so a status read over the ring during a core reset
  returns the last snapshot or the cleared counts, each word whole. The first
  ring round after a ring reset takes no status, so a status read returns 0
  until the first whole transfer (Dunnart-BCE Interface, sections 6.2 and
  6.3). The crossing check of the testbench now holds at every capture.
- The equivalence checker proves the routed top of each revision, with the
  partitions as boxes.
- The testbench sweeps the writeback of every write-buffer entry in every
  bank, and reads a status register in the first ring word after a ring
  reset.
- Every level was laid out again from the new RTL. The ECO now adds one
  buffer and swaps one cell in the bank, and adds three buffers, resizes
  three cells and swaps one in the tracker. The top needs no change.

1.2 Sign-off Verdicts
---------------------

The verdicts of the sign-off command's release runs and of the own checks
are listed below.

==============  =============  =============  ===============
Level           A-stepping     B-stepping     Own checks
==============  =============  =============  ===============
bce_bank        SIGNOFF PASS   SIGNOFF PASS   passed (A and B)
bce_tracker     SIGNOFF PASS   SIGNOFF PASS   passed (A and B)
dunnart_bce     SIGNOFF PASS   SIGNOFF PASS   passed (A and B)
==============  =============  =============  ===============

Both revisions are signed off: the sign-off command gives SIGNOFF PASS in a
release run at every level of each revision, and the own checks of both
pass. The A-stepping's own checks failed once in the release build, on a
failing case of the scan shift simulation that named flops of the old bank
netlist, and passed on the same build once it was mended (commit d0d8055).
A test for a tracker mutant survivor was added after the release (commit
3e47e52), and no sign-off run has measured it.

1.3 Deliverables
----------------

Every deliverable is built from the repository and the installed tools, and
none is committed. The table below lists them by revision.

==================  ========================================  ==========================================
Item                A-stepping                                B-stepping
==================  ========================================  ==========================================
Routed layouts      ``build/LEVEL/final.odb``, ``.def``,      ``build/b/LEVEL/final.odb``, ``.def``,
                    ``.gds``                                  ``.gds``
Hand-off views      ``build/handoff/a``                       ``build/handoff/b``
Constraints         ``constraints/LEVEL.sdc``,                ``constraints/LEVEL_b.sdc``,
                    ``constraints/LEVEL_shift.sdc``           ``constraints/LEVEL_b_shift.sdc``
Sign-off            ``signoff/LEVEL.toml``                    ``signoff/LEVEL_b.toml``
==================  ========================================  ==========================================

The hand-off views of each revision are the GDS, LEF abstract, Liberty at SS
and FF, Verilog netlist, SPEF at each corner and SDC of each mode of the top
and both partitions, with a list of their hashes (``make handoff``). The
Dunnart-BCE Integration Datasheet describes how to place and connect the
block, and the specification, the interface document and the design review
complete the documents.

1.4 Open Items
--------------

The items below stay open in this release. None of them fails a check, and
``signoff/pending`` is empty.

- Cells as placed are 181,330 (A) and 181,337 (B), against the
  requirements' estimate of about 109,000. The plan was corrected from the
  design as built to 181,500 (Dunnart-BCE Specification, section 2), and
  every level is within 5% of it.
- The B rule of 150 ps is carried by the B constraints alone, since the
  locked limits already set 200 ps. The own B-stepping count checks it at
  every pin of the B layouts.
- The writeback sweep reaches each write-buffer entry through the
  allocation order, which the interface document does not fix.
- Of the release runs' mutant survivors, bank 94 changes nothing that the
  interface document fixes, bank 101 and top 32 and 107 change nothing that
  the top's ports can show, and tracker 92 and top 105 are caught only on
  scratch copies, by a test added after the release and by the crossing
  check of the make rules (Runs, run 18).
- The reference model takes the ring's configuration at once after a core
  reset alone, where the interface document gives the reset values until
  the first transfer. No test drives the priority inputs in that window but
  the joint reset, where the two agree.
- The tracker keeps 6.2 ps of hold slack at 5 ps uncertainty, 1.2 ps above
  the margin that the B-stepping needs, and the B tracker 0.9 ps at 10 ps.
- Power and IR drop rest on the register files' typical-only views and are
  estimates.

Release 1.0
===========

Release 1.0 held both revisions at the RTL frozen in run 10, signed off by
one ``make signoff`` from a clean checkout (Runs, run 16): SIGNOFF PASS in a
release run at every level of each revision, with the own checks of both
passing. Its open items were the cell estimate, a status read during a core
reset that could mix the last snapshot and the cleared values bit by bit,
the missing equivalence job of the top's netlists, bank mutant survivor 92
without a test, and the B rule of 150 ps carried by the B constraints
alone. Release 1.1 closes the second, third and fourth.
