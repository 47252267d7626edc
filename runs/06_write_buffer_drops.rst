=============================================================
Run 06: training updates dropped under the sustained workload
=============================================================

The first runs of the top-level testbench on the complete RTL passed eight
of eleven runs. The workload, retire and ring runs failed because the banks
dropped training updates at four updates per cycle, which the requirements
forbid:

::

    BENCH ERROR 4762497: bank 0 UPDATES_DROPPED: seen 11, expected 0
    FIGURE updates_per_cycle 3.967

The drops began at about three updates per cycle and did not grow at low
load, so no entry was leaking. A model of the buffer with the rules of the
specification, one fill read and one writeback per array per cycle, dropped
nothing at 16 entries under the same load. The RTL held each entry longer:
the fill word was registered one edge after the read and the entry completed
an edge later, an entry with a read in flight was not requested again, the
pressure to write back lagged a cycle, and an array skipped writeback in the
cycle its fill completed. Four-state simulation also showed unknown answers,
traced to the buffer's age bits, which had no reset.

The bank was changed as follows. A fill completes on the edge after its read,
a new row is read in its allocation cycle when the array's read port is
otherwise idle, writeback starts in the cycle it is chosen, the wait of every
filling entry is counted on its own, and the merge registers only the
combined operation per counter. The age bits and idle counters are reset.

The drops per bank (banks 0 to 3) in the workload run are listed below for
each size of the buffer, with the RTL before and after the change.

=====================  ===============  ============================================
WCB_ENTRIES            Workload seed 1  Other seeds and runs
=====================  ===============  ============================================
16, before the change  17, 24, 45, 12
8                      12, 25, 23, 4    retire and ring drop too
10                     1, 3, 4, 0
12                     0, 0, 0, 0       seed 6 drops 0, 2, 0, 0
13 to 15               0, 0, 0, 0       seed 6 drops 1 or 2
16                     0, 0, 0, 0       seeds 1 to 7, 9 to 15 and 17 to 19 drop none
=====================  ===============  ============================================

All eleven runs now pass in both simulators, and the workload shows four
lookups and four updates per cycle with none dropped. Seeds 8 and 16 of the
workload fail the bench's own stimulus check, because a flush leaves too few
retirable blocks to keep two retirements in every cycle of the window; the
banks drop nothing there either.
