=====================================
Run 01: first synthesis of all levels
=====================================

The first synthesis took the draft RTL of every level at 1071.4 ps at the SS
corner, with register names kept and WCB_ENTRIES at its planned 16. The draft
RTL was that of the first commits of the bank, tracker and top, before their
timing fixes, so the run is not reproducible from a commit and is kept only
for the decision it led to.

The cell counts came out as the next table shows.

===========  ========  =========  ==========  =====================================
Level        Cells     Registers  Plan        Synthesis timing estimate
===========  ========  =========  ==========  =====================================
bce_bank     35,333    2,627      20,000      missed by 173 ps (WCB update merge)
bce_tracker  30,706    5,440      19,000      met with 4 ps
dunnart_bce  3,242     1,265      10,000      met (partitions as black boxes)
Total        175,280                109,000
===========  ========  =========  ==========  =====================================

Both partitions came out at about 1.7 times their planned size. The tracker
holds what the plan puts in flip-flops (checkpoints, per-block thread, age and
valid, per-branch flags, about 5,400 registers), and its size is set by those
and by the 128-way squash and checkpoint select. The bank's excess is the
write-combining buffer, whose update merge (four ports against every entry and
counter) is most of its logic, and its worst path ran through that merge.

The bank's merge path was sent back to the RTL to be shortened, and the
choice of WCB_ENTRIES was left to the count as placed (run 02 and later).
