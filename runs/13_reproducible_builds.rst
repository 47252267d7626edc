=====================================
Run 13: Builds Reproduced to the Byte
=====================================

Two runs of run 08 routed the same top netlist to 9,097 and 9,419 cells, and
this machine's first build of the frozen RTL routed the top at 9,660 cells
against 9,476 in run 10. The partitions always came out the same.

Cause and Fix
=============

The top's synthesis read the partitions' slow Liberty views only if they
existed when make parsed the Makefile (a wildcard), and the synthesis script
read them only if they were there. A build from an empty build folder
therefore synthesized the top with the partitions as untimed black boxes
(3,250 cells), while a later build, with the views in place, synthesized it
against them (3,286 cells). Which of the two the layout received depended on
the build order, not on the sources.

The top's netlist now depends on both slow views, which the views rule
makes, and the synthesis script stops when a view is missing (commit
77cd62e). The GDS writer also left timestamps in every file, which changed
its hash on each build. It now writes none (commit fe0000a). The thread
count was already pinned at 4 in every synthesis and layout session.

Results
=======

Two builds of every level of both steppings were compared. The first was
made in the working checkout from an empty build folder, at commits 1fd8084
to a4703be, whose layout inputs are the same. The second was made from a
clean clone of commit a4703be into a new build folder (make layouts). The
table below gives the figures of the stage summaries, which were equal in
both builds, and the first 16 digits of the GDS hashes, which were equal
too. The DEF files and the top's synthesized netlist were also equal.

===========  ========  ==========  =========  ================
Level        Cells     Setup WNS   Hold WNS   GDS sha256
===========  ========  ==========  =========  ================
bce_bank     33,239    +43.0 ps    +10.9 ps   69dd2fa29452724a
bce_tracker  39,189    +36.7 ps    +14.2 ps   ef9c595bb2778983
dunnart_bce  9,476     +160.6 ps   +6.4 ps    01cf39aa3bbf249a
B bank       33,243    +43.0 ps    +5.9 ps    fd5003093ead30b7
B tracker    39,189    +36.7 ps    +9.2 ps    ef9c595bb2778983
B top        9,607     +160.6 ps   +8.2 ps    747ebdd019ea1737
===========  ========  ==========  =========  ================

The slacks are the layout flow's own, at 5 ps hold uncertainty for the A
levels and 10 ps for the B levels, with the partitions timed by their
views at the top. The B tracker's GDS equals the A tracker's, because the
ECO changes nothing there. The release build of run 16 is a third build
from a clean checkout and is compared with these figures there.
