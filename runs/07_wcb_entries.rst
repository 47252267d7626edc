=============================
Run 07: choice of WCB_ENTRIES
=============================

The plan sets WCB_ENTRIES between 8 and 24, to bring the block nearest
109,000 cells as placed, and the sustained workload must drop no training
update. The bank after run 06 synthesized as follows.

===========  =======  =========  ==================================
WCB_ENTRIES  Cells    Registers  Synthesis timing estimate
===========  =======  =========  ==================================
8            15,543   1,582      met, 8 ps to spare
12           21,093   2,052      met, 1 ps to spare
16           28,388   2,538      met, 6 ps to spare
===========  =======  =========  ==================================

Every entry costs about 1,400 to 1,800 cells, most of it the four lookup
reads of every entry, the per-counter write multiplexers and the age order,
which grows with the square of the entry count.

Smaller buffers drop updates in bursts of four misses into one bank, since
each array allows one fill read per cycle (run 06). At 12 entries the
designated workload drops nothing, but another seed dropped two updates, and
16 is the smallest size at which no tried seed dropped any. WCB_ENTRIES is
therefore 16. The block then stands well above its planned 109,000 cells as
placed, and that miss is listed in signoff/pending with its figure. A smaller
buffer would only trade the cell count for dropped training.
