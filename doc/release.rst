=======================
Dunnart-BCE Release 1.0
=======================

Release 1.0 of Dunnart-BCE holds two revisions of the block. The A-stepping is closed at 933.3 MHz at SS, 0.63 V and 100 C.
The B-stepping is the A-stepping's routed layout re-closed by an ECO to a
hold uncertainty of 10 ps and a maximum transition of 150 ps, with four
buffers added in the bank and no change in the tracker and the top. Both
are built by one ``make signoff`` from a clean checkout (Runs, run 16).

1 Deliverables
==============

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

2 Sign-off Verdicts
===================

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
pass.

3 Open Items
============

The items below stay open in this release, each with its figure. The second,
under which a check fails, also stands in ``signoff/pending``.

- Cells as placed are 181,621 (A) and 181,637 (B), against the
  requirements' estimate of about 109,000. The plan was corrected from the
  design as built to 181,500 (Dunnart-BCE Specification, section 2), and
  every level is within 5% of it.
- A status read over the ring during a core reset can mix the last snapshot
  and the cleared values, bit by bit, because the reset clears the held
  status word without a handshake. The strict crossing check (make
  sim-crossing-strict) fails on it (Runs, run 14).
- The equivalence checker has no job for the top's netlists. The sign-off command's
  equivalence check proves them.
- Bank mutant survivor 92 has no test (Runs, run 14). The mutants checks
  pass at every level.
- The B rule of 150 ps is carried by the B constraints alone, since the
  locked limits already set 200 ps; the own B-stepping count checks it at
  every pin of the B layouts.
- Power and IR drop rest on the register files' typical-only views and are
  estimates.
