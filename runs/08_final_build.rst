============================================
Run 08: every level to GDS at 16 WCB entries
============================================

All three levels were rebuilt from synthesis to GDS with the bank of run 06
at 16 entries, the outline derived from that netlist and the top
synthesized against the routed partitions' views (``make finish-LEVEL`` at
the layout scripts of commit 19d8902, RTL of commit 6475d36). Every level
routed with no router marker and with positive setup and hold slack at both
corners, by the layout flow's own timing with extracted parasitics.

The cells as placed, counted on the routed layouts without fill, decap, taps
and ties, are listed below against the plan.

===========  =========  ========  =====================  ===========  ==========
Level        Instances  Cells     Cells, all instances   Plan         Routed util
===========  =========  ========  =====================  ===========  ==========
bce_bank     4          33,239    132,956                80,000       54.1%
bce_tracker  1          37,699    37,699                 19,000       51.8%
dunnart_bce  1          9,450     9,450                  10,000       strips
Total                             180,105                109,000
===========  =========  ========  =====================  ===========  ==========

The block is 65% above its planned cell count. The partitions hold what the
plan puts in flip-flops and what the write-combining buffer needs at four
updates per cycle (run 07), and no smaller buffer keeps the sustained
workload free of dropped updates. The miss stays in signoff/pending under a
key of the project's own.

The outline that follows from these counts is 583.200 x 116.910 um (4.99:1),
with banks of 112.320 x 93.150 um, a tracker of 124.416 x 93.150 um, strips
of 11.88 um and channels of 2.16 um. Hold buffers take 0.5% of the bank's
cell area, 0.8% of the tracker's and 3.7% of the top's, and SLVT cells 0.2%,
0.2% and 0% of the cells.

The top is not reproducible to the cell: two runs from the same inputs gave
9,097 and 9,419 cells, while the partitions came out byte-identical.
