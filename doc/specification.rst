=========================
Dunnart-BCE Specification
=========================

1 Design
========

Dunnart-BCE is the branch-confidence estimator and fetch throttle of one SMT
core. One instance is placed in every core, and each core runs four threads.
In every cycle the block takes up to four confidence lookups from the branch
predictor (two fetch blocks of up to two conditional branches each) and
answers each of them with high or low confidence seven cycles after it was
presented. It keeps the number of outstanding low-confidence branches of every
thread, gives fetch a thread priority order and a throttle per thread, and
trains a table of 32,768 four-bit resetting counters at retirement with up to
four updates per cycle.

The block is built in ASAP7 and closed at 933.3 MHz (1071.4 ps) at the SS
corner, 0.63 V and 100 C. This clock is a third of the 2.8 GHz memory clock to
which the part ratio-locks its cores.

A resetting counter is incremented by a correctly predicted branch, saturating
at 15, and cleared by a mispredicted one (Strategies for Enhancing Throughput
and Fairness in SMT Processors, section 2.2.2). A branch is answered with high
confidence through a vote of its counter, the TAGE provider strength and the
perceptron margin. The thread order is the two-level policy of section 3 of
the same document. The in-flight instruction count, grouped at a power-of-two
granularity, forms the first level and the low-confidence count the second,
and ties are rotated.

Ports, port timing, the ring registers and the outcome of every collision at
the ports are given in the Dunnart-BCE Interface document. Slot, block and
thread numbering follows its section 1.

Cell counts are given both as planned and as synthesized. The RTL is
frozen, and so is the outline of every level (section 2.2). A later RTL
change needs a reason from a report, a review finding or a failing test.

2 Levels and Units
==================

The block is a top level with two hardened partitions. The bank is one master
placed four times without parameter override, so every change to it must hold
in all four placements. The levels are listed in the table below.

=======  ===========  ==================  ===========  ===========  ======================  =========  =====================
Level    Module       Instances           Cells        Cells        Macros per instance     Top layer  Utilization
                                          (planned)    (synthesis)
=======  ===========  ==================  ===========  ===========  ======================  =========  =====================
Top      dunnart_bce  1                   10,000       3,267        none                    M7         channels up to 12 um
Bank     bce_bank     u_bank0 to u_bank3  30,300 each  27,059 each  4 x fakeregfile_128x64  M6         54%
Tracker  bce_tracker  u_tracker           33,400       28,298       2 x fakeregfile_64x64   M5         52%
Total                                     164,600      139,801      18 SRAMs
=======  ===========  ==================  ===========  ===========  ======================  =========  =====================

The top's count at synthesis leaves out the partitions, whose routed views it
reads. Synthesized counts are standard cells without the macros, and those
of release 1.3 come from its release build (Runs, run 27). The planned
counts are cells as placed, meaning standard cells without fill, decap, taps
and ties. They were set from each level's synthesized count and the growth
measured on the routed layouts of the area-recovery RTL (Runs, run 25),
rounded to the hundred, and every build is held to them within the
tolerance of section 2.5. Utilization is standard cells, taps and macros
over the core area of the partition on the routed layout, with fill and
decap left out.

The requirements estimated about 109,000 cells as placed, 20,000 in each
bank, 19,000 in the tracker and 10,000 at the top. The top meets its share.
The banks and the tracker miss theirs. The plan is 51% over the estimate
after the area recovery of section 12 (67% in release 1.1), and the 171,057
cells as placed of release 1.3 are 57% over it (Runs, run 27). A WCB entry
costs about 1,350 cells at synthesis (section 2.3), most of it in the four
lookup reads of every entry, the per-counter merge and the age order, and
the tracker keeps its per-block state in flip-flops behind 128-way selects.

The top holds the per-thread global history, the index hash, the lookup
fan-out and result collection, the per-thread flush epochs of the lookup side,
the port registers of the back-end bus, the training fan-out, ring node 0 and
both reset synchronizers. Its units are plain modules that are
flattened at synthesis.

The bank holds one quarter of the counter table in four 1R1W arrays of 128
words of 64 bits, the lookup arbiter, the write-combining buffer (WCB), the
vote and its ring node with the bank's configuration and status registers.

The tracker holds the branch payload of 128 fetch blocks in two 1R1W arrays
of 64 words of 64 bits, the per-block and per-branch state in flip-flops, the
history checkpoints, the per-thread low-confidence counts, the retire queue,
the source of training updates, the priority and throttle logic and its ring
node.

The sizing parameter is WCB_ENTRIES, the number of WCB entries in a bank,
which the plan allows from 8 to 24. It is 16, which the frozen outline holds
at the planned utilization, and the forced writeback of section 5.4 keeps
enough of them free for bursts of new rows under the sustained uniform
workload (Runs, run 27). A dropped update is lost training throughput, so
the cells that a smaller buffer would save are not taken.

2.1 Area
--------

The SRAM areas come from their abstracts, as the table below shows.

====================  ============  ==========  ============  ===================
Macro                 Size (um)     Area (um2)  Per instance  Area per instance
====================  ============  ==========  ============  ===================
fakeregfile_128x64    8.36 x 33.6   280.9       4 per bank    1,123.6 um2
fakeregfile_64x64     8.36 x 28.0   234.1       2 in tracker  468.2 um2
====================  ============  ==========  ============  ===================

The plan took a standard cell at 0.17 um2 at synthesis and 0.195 um2 once
routed, allowing 15% for scan, the clock tree and repair. The routed trial of
the area-recovery RTL gave 0.1633 um2 per synthesized cell in the bank and
0.1841 um2 in the tracker, with scan, port buffers, the tree, hold buffers
and repair included (release 1.1 gave 0.1536 and 0.1703 um2, on netlists
with more and smaller cells). The partitions are
sized from the measured figures. Taps take another 0.33% of each core, so the
core area is the routed cell and macro area divided by the utilization target
less that share. The next table gives the core areas from which the outlines
were frozen.

=======  ===========  ============  ============  ============  ======  ============
Level    Cells        Routed area   Routed cells  Macros        Target  Core area
         (synthesis)  per cell
=======  ===========  ============  ============  ============  ======  ============
Bank     26,630       0.1633 um2    4,348.7 um2   1,123.6 um2   54%     10,196 um2
Tracker  28,552       0.1841 um2    5,256.4 um2   468.2 um2     52%     11,079 um2
=======  ===========  ============  ============  ============  ======  ============

The release 1.3 layouts stay within these cores (Runs, run 27). Their routed
cells take 4,331.0 um2 in the bank and 5,206.8 um2 in the tracker, which is
0.1601 and 0.1840 um2 per synthesized cell. At the targets they would need
cores of 10,163 and 10,983 um2, against the frozen 10,202 and 11,117 um2 of
section 2.2.

2.2 Partition Outlines
----------------------

All partitions have one height. Each partition's core sits 0.54 um (two rows)
inside its outline on each side. The height was chosen so that the top is 5
times as wide as it is high. With a core height h, the top is S/h + 14.904 um
wide, where S is the core area of the row of partitions and 14.904 um holds
the partition margins, four channels of 2.16 um and 0.432 um at each end. The
top is h + 24.84 um high, which counts the margins and two strips of
11.88 um. The ratio then gives a quadratic in h. With the counts of the
first routed trial of release 1.0 (S = 4 x 10,218 + 11,351 = 52,223 um2) it
gave the following.

.. code-block:: text

   5 x (h + 24.84)  = 52,223 / h + 14.904
   h                = 91.85 um

The partition height was rounded up to whole rows of 0.27 um, 93.150 um, and
was frozen with the RTL. The routed trial of the area-recovery RTL gives
S = 4 x 10,196 + 11,079 = 51,863 um2 and h = 91.50 um, an outline height of
92.61 um in whole rows. The height stays at 93.150 um, two rows more, so
that the bank keeps its register-file columns and pin plan, and the top
comes out 4.95:1. Each width is the core area of section 2.1 over the
frozen core height of 92.070 um, rounded up to a grid of 0.432 um, which holds
both the site (0.054 um) and the M5 pin track (0.048 um), so that partitions
placed side by side keep their pins on the top's tracks. The outlines are
computed by flow/settings/outline.tcl and are given below with the
utilization of their routed layouts.

===========  ==================  ==================  ===========
Partition    Core (um)           Outline (um)        Utilization
===========  ==================  ==================  ===========
bce_bank     110.808 x 92.070    111.888 x 93.150    53.9%
bce_tracker  120.744 x 92.070    121.824 x 93.150    51.5%
===========  ==================  ==================  ===========

These are the outlines of the area-recovery RTL, frozen with it, and the top
is 578.880 x 116.910 um. The utilization figures are those of the release 1.3
layouts (Runs, run 27). Release 1.1's outlines were 112.320 and 130.464 um
wide, and its top 589.248 um. The next paragraph tells how the release 1.0
outlines came about. In release 1.0, the last RTL change before the freeze
added 1,645 cells to the tracker, and only the tracker's width followed it, so
the top became 5.04:1. The plan's estimate, from the planned counts at 0.195
um2 per cell, was 110.16 x 86.40 um for a bank and 95.04 x 86.40 um for the
tracker. With the first synthesized counts a height of 86.4 um would have made
the top 7.9:1 (Runs, run 02), so the height was derived from the ratio
instead.

In a bank the two SRAM columns take 2 x 8.36 = 16.7 um of the width, and the
two arrays of a column stand 2 x 33.6 = 67.2 um high, which leaves 24.9 um of
core height for keep-outs and rows above and below them. In the tracker the
column of two arrays stands 56.0 um high.

2.3 Cells by Unit
-----------------

The units were counted by synthesizing every level again with each module
kept where it stands, with the libraries, cell restrictions and options of
the flat synthesis (make units, which writes build/units/LEVEL.txt). Logic is
then never shared across a module border, so the units add up to a little
more or less than the flat netlist, and the make rule fails when they differ
from it by more than 10%. The units of the release 1.3 RTL are given below
(Runs, run 27), the bank's first.

=====================================  ===========================================  ======  ==========
Unit                                   Modules                                      Cells   Flip-flops
=====================================  ===========================================  ======  ==========
Lookup arbiter and input registers     bce_bank_arbiter, bce_bank_input             727     160
WCB storage                            bce_bank_wcb, flip-flops                     1,584   1,584
WCB entry update and writeback read    bce_bank_wcb, logic                          15,071  0
WCB merge of the four update ports     bce_bank_merge, bce_bank_alloc               1,148   136
WCB forward to the four lookups        bce_bank_wcb_port, 4 instances               3,794   0
WCB register clock gates               bce_clock_gate in bce_bank_wcb               32      0
Age order                              bce_bank_age                                 545     136
Fill and writeback control             bce_bank_fill, bce_bank_clear                2,053   73
Vote                                   bce_bank_vote                                1,302   112
Ring node with status                  bce_bank_ring, bce_bank_status,              1,228   336
                                       bce_bank_cfg_reg, bce_cfg_xfer
Array clock gates                      bce_sram_128x64                              12      0
Bank level                             bce_bank                                     307     2
Units                                                                               27,803  2,539
Flat netlist                                                                        27,059
Added by the layout (section 2.4)                                                   4,703
As placed                                                                           31,762
Planned                                                                             30,300
=====================================  ===========================================  ======  ==========

The WCB module itself holds the entry registers, the per-counter write of
every entry, the tag compare of the update ports, the writeback read and the
adders that apply a forwarded update to a lookup. Its flip-flops are given as
storage and the rest as entry update, so the forward row holds the four
lookup reads of every entry without those adders. The WCB rows add up to
21,629 cells, 1,352 for each of its 16 entries (22,542 and 1,409 in release
1.1). Modules below a unit's own (bce_bank_prefix, bce_bank_oldest,
bce_ring_node, bce_sync2 and bce_clock_gate) count with the unit that
contains them, but for the WCB's own clock gates, which are a row of their
own.

The tracker's units are given below. The retire queue and the source of
training updates are one module and are counted together. The squash of each
block is decided in bce_tracker_blocks and counts with the per-block state.

=====================================  ===========================================  ======  ==========
Unit                                   Modules                                      Cells   Flip-flops
=====================================  ===========================================  ======  ==========
Per-block state                        bce_tracker_blocks, bce_tracker_branches,    15,233  2,216
                                       bce_tracker_resolve
Record and payload write               bce_tracker_record                           1,162   164
Checkpoints                            bce_tracker_checkpoint                       6,467   2,323
Flush and squash select                bce_tracker_flush                            1,394   151
Retire queue and training source       bce_tracker_retire                           1,242   171
Counts                                 bce_tracker_count                            3,902   356
Priority and throttle                  bce_tracker_priority                         591     46
Ring node                              bce_tracker_ring, bce_cfg_xfer               1,035   288
Array clock gates                      bce_sram_64x64                               6       0
Tracker level                          bce_tracker                                  15      3
Units                                                                               31,047  5,718
Flat netlist                                                                        28,298
Added by the layout (section 2.4)                                                   5,780
As placed                                                                           34,078
Planned                                                                             33,400
=====================================  ===========================================  ======  ==========

The tracker's units add up to 2,749 cells (9.7%) more than its flat
netlist, close to the 10% at which the make rule fails. Its per-block
modules pass vectors of 128 and 256 bits to each other, and the flat
synthesis can merge the logic on both sides of those borders.

The top's units are given below. Most of the top's cells as placed are added
by the layout, on the long wires between the partitions and the ports.

=====================================  ===========================================  ======  ==========
Unit                                   Modules                                      Cells   Flip-flops
=====================================  ===========================================  ======  ==========
History and hash                       bce_top_hash                                 1,079   251
Fan-out and result collection          bce_top_input, bce_top_result,               1,900   895
                                       bce_top_train, bce_top_ready
East registers                         bce_top_east                                 150     71
Ring node                              bce_top_ring                                 180     44
Resets                                 bce_top_reset                                18      6
Top level                              dunnart_bce                                  4       0
Units                                                                               3,331   1,267
Flat netlist                                                                        3,267
Added by the layout (section 2.4)                                                   6,664
As placed                                                                           9,931
Planned                                                                             10,000
=====================================  ===========================================  ======  ==========

2.4 Growth from Synthesis to Placement
--------------------------------------

The routed layouts were counted by cell kind (make cell-growth). Flip-flops
and clock gates are known by their masters, and the cells that the layout
adds by the names that its steps give them. Every flip-flop but the four of
the reset synchronizers is swapped for its scan twin (SDFH), which adds no
cell. The partitions grow mostly by slew repair of the nets that reach every
WCB entry or every tracked block and by setup repair, and the top by slew
repair on its long wires. The table below gives the counts on the routed
layouts of release 1.3 (Runs, run 27).

===================================  ========  ========  ========
Kind                                 Bank      Tracker   Top
===================================  ========  ========  ========
Synthesized standard cells           27,059    28,298    3,267
Scan flip-flops (SDFH)               2,539     5,718     1,263
Other flip-flops                     0         0         4
Clock gates                          45        132       0
Other synthesized cells              24,169    22,206    1,996
Synthesized cells removed by repair  306       242       4
Scan port registers                  0         0         44
Clock tree buffers                   214       755       149
Port buffers                         211       377       266
Hold buffers                         444       1,680     867
Slew and length repair buffers       2,414     2,005     3,593
Setup repair buffers                 1,527     1,007     1,749
Remapped gates                       199       198       0
As placed                            31,762    34,078    9,931
Growth from synthesis                17.4%     20.4%     204.0%
===================================  ========  ========  ========

Setup repair buffers are those that the timing repair inserts for setup
slack. The buffers of the placer's own early repairs are slew repair and are
counted as such (Runs, run 23). The tracker needs the most hold buffers of
the partitions, 1,680, because of its 128 clock gates. At FF the gated
flip-flops are clocked about 28 ps before the others, because the tree is
balanced at SS, so paths from them and the inputs timed from the mean
arrival need more delay.

2.5 Cell Count Tolerance
------------------------

The own check of cells as placed holds each level, and the whole design with
the bank counted four times, to its planned count within 5% either way. Two
builds of every level from the same inputs give the same count to the cell
(Runs, run 13). The counts of 9,097 and 9,419 for one top netlist in run 08
came from the top being synthesized with or without the partitions' views,
as the build order allowed, which the build no longer does. The B-stepping
ECO may add up to 4% of each level's instances (section 11.1), and the
planned counts are rounded to the hundred, which is 1% of the smallest level.
The tolerance is the sum of the two. A growth beyond it fails the check, such
as two more WCB entries in the bank (about 3,200 cells, 10%, at 1,352 cells
an entry and the bank's growth of 17.4%) or the tracker's slew and setup
repair buffers doubled (3,012 cells, 9%). The release 1.3 layouts stand at
+4.8% in the bank, +2.0% in the tracker, -0.7% at the top and +3.9% in all
(Runs, run 27), so the bank lies 53 cells inside the bound.

3 Clocks, Resets and Modes
==========================

3.1 Clocks
----------

Two clocks enter the block. They are asynchronous to each other, and their
periods are given below.

========  ==========  ==========  ============================================
Clock     Functional  Scan shift  Used by
========  ==========  ==========  ============================================
clk       1071.4 ps   10 ns       lookup, training, tracker and status logic
ring_clk  10 ns       10 ns       register ring and configuration registers
========  ==========  ==========  ============================================

Configuration and status cross between the domains only through the
handshake of section 7.2. Every other signal stays in its own domain.

3.2 Resets
----------

Each clock has its own active-low reset, rst_n for clk and ring_rst_n for
ring_clk. Both domains are reset through the same pipeline of registers.

1. A two-stage synchronizer (bce_reset_sync) in the top, whose flip-flops are
   the only ones in the design with an asynchronous clear. Its output follows
   the raw reset port directly while scan_mode is 1.
2. One distribution register in the top, which drives the rst_n or
   ring_rst_n port of every partition and the top's own units.
3. One local register at the entry of every partition and of the top's own
   logic. Every other flip-flop takes its reset synchronously from this
   register.

The pipeline has the same depth to every partition and to the top, so all
logic of one domain leaves reset at the same edge. The release is timed in
the table below, with E1 the first edge of the domain's clock at which the
raw reset is sampled high.

=====  ==================================================================
Edge   Event
=====  ==================================================================
E1     synchronizer stage 1 rises
E2     synchronizer stage 2 rises
E3     distribution register rises
E4     local registers rise, and the logic leaves reset after this edge
E5     first edge at which the logic runs and the ring accepts a word
=====  ==================================================================

Assertion clears the synchronizer at once, but the rest of the pipeline is
synchronous. The logic therefore takes its reset values at the third edge of
its clock after the raw reset falls, and each reset must be held low with its
clock running for at least three edges. What a reset of one domain alone does
at the ports is given in the interface document, section 6.

After a core reset every bank writes zero to all 128 rows of its four arrays,
one row per cycle in all arrays at once, starting in the first cycle out of
reset. Row 0 is also written while the reset is held, and again in that first
cycle. The WCB starts with every entry FREE. A bank is ready when its clear is
done and its configuration has been captured from the ring domain at least
once since the reset, and it ignores its lookup and update inputs until then.
The tracker is ready once its configuration has been captured. fe_ready is
the AND of these and of the top's own reset state, and its timing is given
in the interface document, section 6.1.

3.3 Modes
---------

The block has two modes. In func, scan_en and scan_mode are 0. In shift, both
are 1 and both clocks run at 10 ns from the tester. Because the synchronized
resets follow their ports while scan_mode is 1, shifting never resets logic.
Clock gates are ICG cells behind a wrapper whose test enable is driven by
scan_en.

The design is fully scanned with 22 chains. A chain never mixes clk and
ring_clk flip-flops and never ends on the first stage of a synchronizer. The
chains are numbered as listed below, and scan_out is tied to 0 in the RTL and
stitched in layout.

=========  ===================  =========================================
Chains     Owner                Clock
=========  ===================  =========================================
4p+0..2    partition p          clk (p = 0 to 3 for u_bank0 to u_bank3,
                                p = 4 for u_tracker)
4p+3       partition p          ring_clk
20         top                  clk
21         top                  ring_clk
=========  ===================  =========================================

The layout flow places a plain register of the chain's clock beside each
scan_in and scan_out pin at the west edge. A chain's partition end can lie
560 um from its pins, and the scan input of a scan flip-flop stays timed in
func, so without these registers the scan paths would cross the die within
one clk period. Each chain is therefore two stages longer at the pins than
its scan flip-flops alone. Both registers drive from an inverted output, so
the two of them leave the polarity at the pins unchanged.

4 Pipelines
===========

Edges are numbered by the rising edge of clk. An input sampled at edge n was
presented in the cycle that ends at edge n, and a register updated at edge m
takes its new value at that edge.

4.1 Lookup Pipeline
-------------------

A lookup sampled at edge n passes the registers below. Its answer is driven
from edge n+6, so a lookup presented in cycle t is answered in cycle t+7,
whatever happens in the banks.

=====  ===================================  ==========================================================
Edge   Register (place)                     Work in the cycle that ends at this edge
=====  ===================================  ==========================================================
n      top input register (north, centre)   accept, tag with the top epoch of the block's thread
n+1    top hash register                    15-bit index per slot, valid per bank, block checkpoints
n+2    bank input register                  fan-out along the north strip to the bank of index[1:0]
n+3    bank (SRAM address)                  arbitration, WCB tag compare, read address to the SRAM
n+4    bank result register                 SRAM read, counter select, WCB forward, compares, vote
n+5    top collect register                 four results from each bank back along the north strip
n+6    top output register                  fe_conf_valid and fe_conf_high, record packet
n+7    tracker record input register        record packet into the tracker
n+8    tracker state                        record applied, payload write captured by the SRAM
=====  ===================================  ==========================================================

Seven edges are the least that fits the floorplan. Two whole cycles are wire,
out to the bank and back, each about 235 um along the north strip to the
middle of an outer bank. The SRAM access takes a cycle of its own, because
the array captures its address at n+3 and its output is valid only after its
clock-to-output time. The hash, the arbitration and the per-slot select each
take one cycle at the top or the bank.

The collect register takes lk_high from the bank that serves each slot. The
record packet holds, per present block, its id, thread, epoch and checkpoint,
and per slot its valid bit, predicted direction, index and whether it was
answered low.

4.2 History, Hash and Checkpoint
--------------------------------

Each thread T has a 16-bit history hist[T] that resets to 0. Lookups sampled
at edge n are hashed with hist as it stood after edge n, so the lookups of
the previous cycle are already in it. At edge n+1 the valid slots of each
thread shift in their predicted directions in slot order, as
``hist = {hist[14:0], dir}``. The hash of a slot is the following.

.. code-block:: text

   x[15:0]      = pc[15:0] ^ {hist[7:0], hist[15:8]}
   index[14:0]  = x[14:0] ^ {x[15], 14'b0}

The index fields select the counter as the next table shows.

==============  ======================================================
Field           Selects
==============  ======================================================
index[1:0]      bank (u_bank0 to u_bank3)
index[3:2]      array within the bank
index[10:4]     row within the array
index[14:11]    counter c within the 64-bit word, at bits [4c+3:4c]
==============  ======================================================

The checkpoint of a block is the history of its thread before its own
branches. When block 1 has the same thread as block 0 in the same cycle, the
valid branches of block 0 are shifted into block 1's checkpoint first.

A flush repair (section 6.4) written at edge F+3 replaces hist[T]. When
lookups of T shift in at the same edge, the repair wins.

4.3 Training Pipeline
---------------------

A retirement sampled at edge R0 that does not wait in the retire queue
trains the counters through the registers below.

=====  =====================================  ===========================================
Edge   Register (place)                       Work
=====  =====================================  ===========================================
R0     top east port register (south, east)   retirement accepted
R0+1   tracker input register                 back-end bus along the south strip
R0+2   payload SRAM                           read address captured by the SRAM
R0+3   tracker update register                flags snapshot, up to four updates, valid cleared
R0+4   top training register (centre)         update ports to the top
R0+5   bank input register                    fan-out to the bank of index[1:0]
R0+6   WCB                                    update merged into the WCB
=====  =====================================  ===========================================

The counter value that a lookup sees follows from these edges, and the
Dunnart-BCE Interface document gives it in section 5.2.

5 Bank
======

5.1 Lookup Arbitration
----------------------

Each bank has four lookup ports, one per slot, and four update ports. Every
array has one read port and one write port, so the lookups to one array in a
cycle are arbitrated among themselves and against the fills of the WCB.

* The lowest-numbered lookup to an array wins. Every other lookup to that
  array that names the same row shares the read and also wins. The rest
  lose.
* When a fill of the array has waited 4 cycles, it is urgent and takes the
  read port. Lookups that name the fill's row win, and every other lookup to
  that array loses.

A lookup that loses returns low. Every lost lookup counts in LOOKUPS_LOST,
and those lost to an urgent fill also count in LOOKUPS_LOST_TO_FILL.

5.2 Vote
--------

Every winning lookup forms three bits from its counter, its TAGE provider
strength and its perceptron margin, each compared with a ring-programmed
threshold of its bank.

.. code-block:: text

   v    = {margin >= MARGIN_THRESHOLD, tage >= TAGE_THRESHOLD, counter >= CTR_THRESHOLD}
   high = VOTE_TABLE[v]

The reset values (VOTE_TABLE 0xE8, CTR_THRESHOLD 8, TAGE_THRESHOLD 4,
MARGIN_THRESHOLD 32) give high confidence when at least two of the three bits
are set. The counter threshold of 8 is the one used in Strategies for Enhancing
Throughput and Fairness in SMT Processors, section 4.1.

5.3 Updates and Counter Value
-----------------------------

An update names an index and a reset bit. A reset clears the counter, and an
increment adds one, saturating at 15. Several updates of one counter in one
cycle are applied in port order, 0 to 3. Training is never stalled.

The updates of one cycle are combined per counter and merged into the WCB
through two register stages after the bank input register. Lookups also see
the updates held in either stage, so the stages do not change the value a
lookup sees.
Whether a counter is held in the WCB or in the array cannot be seen at the
ports.

5.4 Write-Combining Buffer
--------------------------

The WCB has WCB_ENTRIES entries. Each holds the whole word of one array row
and is in one of the four states below.

=========  ============================================  ==========================================
State      Holds                                         Left when
=========  ============================================  ==========================================
FREE       nothing                                       an update of an unheld row allocates it,
                                                         which leads to FILLING
FILLING    a row whose array read is not yet done,       at the edge after any array read of the
           with the updates held per counter             row, which leads to VALID
VALID      a whole word newer than the array             idle for WB_IDLE cycles, or chosen for
                                                         room, which leads to WRITEBACK
WRITEBACK  a word being written in this cycle, still     at the end of the cycle, to FREE, or to
           visible to lookups                            VALID when an update hits the entry
=========  ============================================  ==========================================

The entries follow these rules.

* An update whose row has an entry merges into it. In a FILLING entry each
  counter holds a reset flag and an increment count, and when the word
  arrives the result equals applying the held updates one by one in order.
  In a VALID or WRITEBACK entry the update goes into the word.
* Updates of rows without an entry allocate one entry per row, lowest port
  first. When no entry is FREE they are dropped, and each dropped update
  counts in UPDATES_DROPPED. Each applied update counts in UPDATES_APPLIED.
* A fill is the array read of the row. The row of a new entry is read in its
  allocation cycle when its array's read port is otherwise idle. Later the
  fill takes the read port in a cycle in which no lookup uses that array, or
  after waiting 4 cycles as an urgent fill. Each filling entry counts its own
  wait. Any read of a FILLING row completes the fill at the next edge, a
  lookup's read included.
* A lookup of a FILLING row reads the array itself, arbitrating as usual, and
  gets the arriving word with the updates held before its cycle applied.
* A VALID entry is written back when it has been idle for WB_IDLE cycles (0
  disables this), or when more than 4 entries are in use (fewer than
  WCB_ENTRIES - 4 FREE). In that case each array writes back its oldest VALID entry in
  allocation order. Each array takes one write per cycle, and the write
  takes the single cycle in which the entry is chosen.
* A word in WRITEBACK stays visible to lookups until its write is done, so no
  read ever meets a write of the same row.

The sustained workload must drop no update. A bank receives one update per
cycle on average (four updates over four banks), and nearly every update
allocates, since the 512 rows of a bank are rarely hit twice within the life
of an entry. With WB_IDLE at its reset value of 16 an entry would stay
longer than the gap between allocations, so under sustained traffic the
forced writeback holds the number of entries in use near 4, and the other 12
are the margin for a burst.

The average does not size the buffer, because updates come in bursts. The
four updates of one cycle come from two retirements of random blocks, so a
bank can take up to four new rows in a cycle, and more than its share for
several cycles in a row. During a burst the buffer gains at most one entry
per array and cycle, since each array takes one write per cycle and only a
VALID entry can be written. New rows are FILLING until their array's read
port is free, and a burst whose rows fall into one or two arrays finds the
older VALID entries in those arrays too. Such a burst takes up to four
entries a cycle and frees one or two. A drop needs a burst that takes more
entries, net of the writebacks during it, than are FREE when it starts.

The table below gives the fewest FREE entries seen in any bank under the
sustained uniform workload (``make sim-sustained``: 64 seeds of 60,000
cycles, four lookups and four updates per cycle over uniform random pcs),
read from an instrumented copy of the RTL, for three sizes and rules of
forced writeback (Runs, run 27). The second row is this design. Forced once
more than 8 of 16 entries were in use, the deepest bursts emptied the buffer
and 5 of the 64 seeds dropped one update each. Forced once more than 4 were
in use, the deepest burst took 10 entries net of its writebacks and left 2
FREE, which is the margin of the design. A buffer of 20 entries forced once
more than 8 were in use left 5, but it needs 9,691 more cells as placed in
each bank, 64.5% utilization in the frozen outline against the plan's 54%.

============  ==============================  ==============  ============
WCB_ENTRIES   Forced writeback rule run       Fewest FREE     Seeds that
                                              seen            dropped
============  ==============================  ==============  ============
16            more than 8 entries in use      0               5 of 64
16            more than 4 entries in use      2               0 of 64
20            more than 8 entries in use      5               0 of 64
============  ==============================  ==============  ============

A flood of four new rows a cycle into one array for eight cycles, on an
empty buffer, shows the limit of one write per array. The first two cycles
take 8 entries. Forced writeback starts in the third cycle and frees one
entry a cycle from then on, so the third and fourth cycles take 4 entries
each, the fifth 2 and the last three 1 each. The flood applies 21 updates
and drops 11.

5.5 Arrays
----------

Each array is a fakeregfile_128x64 behind the wrapper bce_sram_128x64. The
wrapper ties the write mask to all ones, since whole words are written, and
gates the read and write clocks by their enables through two clock gates.
Read data is valid in the cycle after the read and holds until the next read.
The kit's own behavioural model has one address and ORs its writes, so the
project simulates the arrays with its own 1R1W models, which have exactly the
abstract's pins.

6 Tracker
=========

6.1 State
---------

Everything that a resolution or a flush must see in one cycle is kept in
flip-flops. The payload, which is only needed at retirement, is kept in the
arrays. The table below lists the state.

============  =====  =================================================================
Held per      Count  Contents
============  =====  =================================================================
block id      128    valid, thread (2 bits), seq (8 bits), checkpoint (16 bits)
branch        256    live, low, resolved, mispredicted, predicted direction
thread        4      tracker epoch (4 bits), low-confidence count (9 bits), icount (8 bits)
payload word  128    thread and, per branch, valid, predicted direction, low and index
============  =====  =================================================================

Block id bit 0 selects one of the two 64x64 payload arrays. The layout of the
payload word is free. The count reads the low and resolved flags of a branch
only as live and low and not resolved, so the RTL holds that term as one
flag per branch in place of the two (section 12.2).

6.2 Record
----------

The record packet reaches the tracker input register at n+7 and is applied at
n+8. A present block is recorded only when its epoch equals the tracker epoch
of its thread after any flush applied at the same edge. Otherwise it is
dropped. A recorded block gets valid set, its thread and checkpoint, and the
next value of its thread's allocation counter as seq (block 0 before block 1
when both are of one thread), so each thread numbers its own blocks. A block
recorded at the edge of a flush of its thread numbers on from the value that
the flush sets (section 6.4), and that flush never squashes it. Each
branch gets live set to its slot's valid bit, low set when it was answered
low, and resolved and mispredicted cleared. The payload word is written at the
same edge. A record for an id that is still valid overwrites it.

6.3 Resolution
--------------

A resolution sampled at edge S is held in the top east register at S, reaches
the tracker input at S+1 and is applied at S+2. When the block is valid and
the branch live, it sets resolved, and it sets mispredicted when
be_res_mispred is 1. Otherwise it is ignored. Validity is judged from the
state before the edge, as it is for a flush.

6.4 Flush
---------

A flush sampled at edge F is held in the top east register at F, reaches the
tracker input at F+1 and is applied at F+2. It is ignored entirely, with no
epoch change and no repair, unless the named block is valid before the edge
and of thread be_flush_thread. be_flush_kind selects one of three kinds, as
the next table shows. A branch flush answers a mispredicted branch. The two
squash kinds answer a flush that no branch caused, such as an exception or a
replay, and mark no branch.

====  ======================  ==============================================  ==========================
Kind  Name                    Squashed                                        Marked resolved and
                                                                              mispredicted
====  ======================  ==============================================  ==========================
0     branch flush            branch 1 of the named block when the named      the named branch
                              branch is branch 0, and every younger block
1     squash from slot        the named branch and branch 1 after it, and     none
                              every younger block. Slot 0 squashes the
                              named block itself, whose valid bit is cleared
2, 3  squash after block      every younger block, none of the named block's  none
====  ======================  ==============================================  ==========================

A block is younger than the named block when it is valid, of the flushing
thread, and ``(seq_x - seq_f) mod 256`` lies in 1 to 127. A squashed block has
its valid bit and both live bits cleared. A squashed branch has its live bit
cleared, so it leaves its thread's low-confidence count at once. For every
kind the tracker epoch of the thread is incremented, and the repair history
is registered and sent to the top. The repair is the named block's checkpoint,
shifted with the direction of each branch of the block that is kept and live,
branch 0 first, and then, for a branch flush, with be_flush_taken. The
direction of a kept branch is its predicted direction, inverted when its
mispredicted flag is set. The flags are read as they stood before the edge,
so a resolution applied at the same edge does not change the repair.
be_flush_taken is not read for kinds 1 to 3.

The top writes the repair into hist[T] and increments its own epoch of the
thread at F+3. A flush reads no array, because the checkpoints are in
flip-flops.

Each thread has its own 8-bit allocation counter, and ages are compared only
within the flushing thread. A flush sets the thread's counter to seq_f + 1,
or to seq_f when it squashes the named block itself (kind 1, slot 0), so the
numbers of squashed blocks are given out again. Blocks of a thread retire in
fetch order (interface rule 6) and are squashed youngest first, so the live
blocks of one thread always hold consecutive numbers, at most 128 of them,
and the modulo-256 compare is exact however long an old block waits. Without
the set-back a waiting block would see its thread's counter run on through
every squashed and refetched block, and after 128 of them it would seem
younger than a new flushing block and be squashed. A counter shared by all
threads would fail in the same way through the other threads' blocks.

The predicted direction of every branch is held in flip-flops, so the repair
needs no array read.

Events that meet at one edge in the tracker are applied in the order record,
resolution, flush, with the outcomes given in the interface document,
section 5.7.

6.5 Epochs
----------

Each thread has two 4-bit epochs, one at the lookup input in the top and one
in the tracker, both reset to 0. The tracker epoch moves at F+2 and the top
epoch at F+3, so the top epoch always equals the tracker epoch of one edge
earlier.

Every lookup is tagged at its input register with the top epoch of its thread,
and the tracker records it only when the tag matches at n+8. A lookup sampled
at edge n is tagged with the top epoch after edge n-1, which equals the
tracker epoch after edge n-2. Every lookup of T sampled from F-6 on meets a
tracker epoch that has already moved, and is dropped. The lookups sampled up
to F-7 are recorded before the flush is applied and are squashed by age.

R is the number of cycles after a flush in which fetch must present no lookup
of the flushed thread. The top epoch moves at F+3, and the first lookup
tagged with the new epoch is the one sampled at F+4, so R = 3.

The width of 4 bits follows from the flush rate. The tag reflects the
tracker epoch after edge n-2 and is compared with the tracker epoch after
edge n+8. Flushes of T sampled from F = n-3 to n+6 move the tracker epoch in
between, at most one per edge, each naming an older block that is still
live. While rule 4 is kept only those sampled from n to n+6 can occur, seven
at most. The outcome stated for a broken rule 4 needs all ten. A stale lookup
is recorded again only after a whole wrap of the epoch, which takes eight
flushes with 3 bits and 16 with 4 bits, so 4 bits keep every stale lookup
out.

6.6 Retirement
--------------

A retirement sampled at R0 follows the training pipeline of section 4.3. The
tracker reads at most one block per payload array in a cycle. The flags are
snapshotted at R0+3, so they include every resolution and flush sampled at R0
or earlier and none sampled later. For each payload branch k that is valid
and live, the tracker sends an update of index_k, with reset equal to its
mispredicted bit, on update port 2i+k, where i is the position of the
retirement in its cycle. The block's valid bit and both live bits are
cleared at R0+3, so a branch that retires unresolved leaves its thread's
low-confidence count. The retirement of a block that is not valid sends no
update.

6.7 Retire Queue
----------------

When the two retirements of one cycle name the same payload array, the
second waits in a retire queue of 4 entries. The queue is served strictly in
order. How it is served and counted, and the outcome when it is full, are
given in the interface document, section 5.5.

6.8 Low-Confidence Counts
-------------------------

The low-confidence count of thread T is the number of branches that are live,
low and not resolved and whose block belongs to T. It runs from 0 to 256 in 9
bits. The count registers at edge k+2 reflect the flags after edge k.

6.9 Priority and Throttle
-------------------------

rn_icount is sampled at every edge straight into the tracker's icount
registers, without a register in the top. At edge m+1 the tracker registers a
new order from the icount registered at edge m and the counts as they stand
after edge m. Each thread's key is formed as follows, and a lower key ranks
higher.

.. code-block:: text

   bucket[T] = icount[T] >> PRIO_SHIFT
   key[T]    = {bucket[T], lowconf[T]}

PRIO_SHIFT sets a power-of-two granularity, and its reset value of 3 gives the
granularity of 8 used in the reference (section 3.1). Ties are broken by a
2-bit pointer p, which is 0 in the first cycle out of reset and increments in
every cycle. Among equal keys, the thread with the smaller ``(T - p) mod 4``
ranks higher, using p as it stands after edge m. The order is driven from the
tracker's output register straight to fe_prio_order, with the highest
priority thread in bits [1:0]. Its reset value is {3, 2, 1, 0}.

The throttle of thread T is registered at the same edge as the order.

.. code-block:: text

   throttle[T] = (THROTTLE_T[T] != 0) && (lowconf[T] >= THROTTLE_T[T])

A threshold of zero disables it. After a core reset the tracker works with
the reset values of PRIO_SHIFT and the thresholds until its first
configuration transfer, as the interface document gives in section 6.2.

7 Register Ring
===============

7.1 Chain
---------

The ring is 16 bits wide and runs on ring_clk. It is daisy-chained through
six nodes, each one register stage, in the order top (node 0), u_bank0 (1),
u_bank1 (2), u_tracker (3), u_bank2 (4) and u_bank3 (5). ring_out is driven
straight from u_bank3's node register, along the south strip. A word sampled
at ring_in at ring edge k leaves ring_out after edge k+5. A bank learns its
node id from an input tied in the top, so the four banks stay one master.

A transfer is a command word followed by a data word. The addressed node
writes the data word on a write, or replaces it with the register's value on
a read. The word format and the register map are in the interface document,
section 4.

7.2 Crossing to the Core
------------------------

Configuration and status cross between ring_clk and clk through a continuous
toggle handshake in each node that has core-side registers. The ring side
holds a copy of its configuration and toggles a request. The clk side
captures the whole held configuration when the synchronized request changes,
loads its status snapshot into a held register and toggles an acknowledge.
The ring side captures the status when the synchronized acknowledge changes
and starts again. Request and acknowledge each pass a two-stage synchronizer,
and the held data is stable whenever it is sampled. The bounds on how soon a
ring write reaches the core and how old a status read can be are given in
the interface document, section 4.1.

The status counters (LOOKUPS_LOST, LOOKUPS_LOST_TO_FILL, UPDATES_APPLIED,
UPDATES_DROPPED, RETIRES_QUEUED, RETIRES_DROPPED) and the low-confidence
counts are clk-domain values cleared by the core reset. The acknowledge and
the held status word take no core reset, and the clk side answers every
request during a core reset, taking the status but not the configuration.
The cleared counts therefore reach the ring in a transfer, and the held
word never changes under a capture by the ring. A ring reset clears the
request and the ring's status copy. The first round after it starts a
transfer without ending one, so it takes no status, and a status read
returns 0 until the first whole transfer.

8 Floorplan
===========

8.1 Outline
-----------

The outline is about 5:1, with its long edges against fetch on the north and
rename on the south. A north strip and a south strip run the whole length and
hold all top logic. Between them the partitions stand from west to east in the
order u_bank0, u_bank1, u_tracker, u_bank2, u_bank3, with channels of 2.16 um
between neighbours and 0.432 um at each end. The outline follows from the
partition outlines of section 2.2.

.. code-block:: text

   width   = 4 x 111.888 + 121.824 + 4 x 2.16 + 2 x 0.432  = 578.880 um
   height  = 93.150 + 2 x 11.88                            = 116.910 um

The frozen outline is 578.880 x 116.910 um (4.95:1). Its core is 578.016 x
116.370 um, inset 0.432 um at the east and west ends and one row (0.27 um) at
the north and south edges. Each strip is 11.88 um from the partitions to the
die edge and each channel is 2.16 um, both within the limit of 12 um for top
channels. One empty row at the die edge keeps the pins of the north and south
edges clear of the outer rail's vias. The channels hold no rows and so no
cells. The top's 1,211 um2 of routed cells take 8.8% of the strips' 13,754 um2
(Runs, run 27), because the strip height is set by the horizontal tracks it
needs, not by cell area. The plan's estimate was about 548 x 107 um, with
strips of 10.3 um and channels of 2 um.

The tracker stands at the centre so that its payload bus is local and the
lookup and training fan-out runs both ways. Every bank is placed R0, so all
four present the same pin order to the top.

8.2 Pins
--------

The ports are placed by interface as listed below.

==================================  ================================================
Ports                               Place
==================================  ================================================
fe\_ ports and clk                  north edge, above the tracker
rn\_ ports                          south edge, below the tracker
be\_ ports                          east edge, in the south strip
ring\_, scan\_ ports, rst_n         west edge
==================================  ================================================

The lookup, result and training pins of a bank lie on its north edge, with its
clk pin at the centre of that edge. The tracker's icount pins face the rn\_
ports across the south strip, and its prio_order and throttle pins face the
fe\_ ports across the north strip. The tracker's north pins are spread over
12% to 94% of its edge on M3 and M5, because that edge meets the fetch ports,
the lookup fan-out to both sides and its own record and training pins.

8.3 Strips and Routing
----------------------

The north strip carries the fetch side: the lookup fan-out, the result
collection, the training fan-out and the forward ring. The south strip
carries the back-end bus from the be\_ ports to the tracker and the ring
return. The longest top wires are the fan-out from the centre to the middle
of u_bank0 and of u_bank3, about 235 um each, and the back-end bus from the
east end to the east side of the tracker, about 230 um. Each of them takes a
whole cycle.

The busiest cut of the north strip lies beside the tracker. Toward u_bank2
and u_bank3 it carries the shared lookup bus (52 index, 12 TAGE and 32 margin
bits), the shared update bus (52 index and 4 reset bits), the valid, result
and ready bits of two banks (26) and the ring (16), about 200 nets in all.
An 11.88 um strip offers 247 M4 tracks at 48 nm and 185 M6 tracks at 64 nm,
432 horizontal tracks before the power straps, so the cut uses about 46% of
them. The south strip carries about 100 nets (68 for the back-end bus and 16
for the ring return, with scan and reset). The global route of the top
reports the overflow of each strip. The hot spot lies in the north strip over
the tracker's pin row. With the pins on M5 alone over 20% to 86% of the edge
it overflowed by 155 tracks, and with the spread of section 8.2 by 3 tracks,
while the south strip showed none (Runs, run 02).

8.4 Inside the Partitions
-------------------------

In a bank the four SRAMs stand in two columns of two along the west and east
sides. The abstract has all its pins on one long edge, so the western pair is
mirrored and all pins face the centre. The lookup and WCB logic lie between
the columns.

In the tracker the two SRAMs stand in one column on its west side, mirrored
so that their pins face east.

Every SRAM has a keep-out that leaves room for its pin access and for the hold
buffers on its inputs.

9 Clock Tree and Power Grid
===========================

9.1 Clock Tree
--------------

The clk tree of the top starts at the clk pin at the centre of the north edge
and runs trunks along both strips. Each partition builds its own tree from a
clk pin at the centre of its north edge. The top delivers clk to each
partition pin early by that partition's insertion delay, so that the skew
between top and partition registers, timed flat, stays within 50 ps. The
release 1.3 layouts give at most 29.1 ps at any one partition and 36.9 ps
over all five (Runs, run 27).

The SRAM clock pins are taken from the register tree through the wrapper's
clock gates. Hold into the SRAM inputs needs about 50 ps (55 ps after the
derate of section 10.1), and about two hold buffers per SRAM input are
budgeted.
A bank has 4 x 80 switching inputs and so needs about 640 buffers, or 47 um2 at
0.073 um2 each, which is 1.2% of its cell area. The tracker needs about 312,
or 0.6%. Both stay well inside the 10% share of cell area allowed for hold
buffers. The routed layouts of release 1.3 stay well inside it, with 0.92%
in the bank, 2.64% in the tracker and 5.99% at the top, where each input
register needs hold against a minimum input delay of 0 (Runs, run 27).

The ring_clk tree is small and runs from the west edge.

9.2 Power Grid
--------------

The grid of each level uses the layers listed below.

=======  ===================================  =================
Level    Grid                                 Supply pins
=======  ===================================  =================
Bank     rails, M5 and M6 straps              M6
Tracker  rails and M5 straps                  M5
Top      rails, M6 straps over the tracker    M7
         and strips, M7 straps over the die
=======  ===================================  =================

The static drop limit of 2.5% per rail is shared between the levels, because
a partition's drop adds to the top's drop at its supply pins. The split is
given below, at 0.63 V.

=========  =========  ========
Level      Share      Drop
=========  =========  ========
Partition  1.0%       6.3 mV
Top        1.5%       9.45 mV
Total      2.5%       15.75 mV
=========  =========  ========

Sign-off adds 1.6 mW per 128x64 SRAM and 0.9 mW per 64x64 SRAM to the power
that it computes from the workload and the views. That is 6.4 mW in a bank,
1.8 mW in the tracker and 27.4 mW for the block. The SRAM views themselves
give 1.345 pJ per edge on each of the two clock pins, about 5 mW per array if
the clocks ran ungated. The wrapper gates both clocks by their enables, and
the grid is sized for the view's power plus the added figure, which is more
than the specification counts. These power figures rest on typical-only SRAM
views and are estimates.

10 Timing Budgets
=================

10.1 Corners and Margins
------------------------

Setup is timed at SS (0.63 V, 100 C) with 5% OCV on cells and nets, and hold
at SS and FF. Uncertainty is 30 ps for setup and 5 ps for hold. The SRAM
timing comes from a typical-only view, so the figures on SRAM paths are
estimates. The constraints derate the view's delays and its setup and hold
checks by 10%. Its clock-to-output of 218 ps is timed as 240 ps, and its
setup and hold of 50 ps as 55 ps. The SRAM read cycle (n+3 to n+4) therefore
keeps about 1071.4 - 30 - 240 = 801 ps for the counter select, the WCB
forward, the compares and the vote.

10.2 Port Budgets
-----------------

Every block port is registered once, next to its pin in the top or in the
partition behind it. The external delays and what remains inside are given
in the next table.

=================================  ==========  ========  ===============================
Ports                              External    Inside    Inside, less 30 ps uncertainty
=================================  ==========  ========  ===============================
fe\_ inputs, rn_icount (in)        430 ps      641.4 ps  611.4 ps
be\_ inputs (in)                   590 ps      481.4 ps  451.4 ps
fe\_ outputs (out)                 480 ps      591.4 ps  561.4 ps
ring_in, ring_out (ring_clk)       4 ns        6 ns      5.97 ns
=================================  ==========  ========  ===============================

rn_icount goes straight to the tracker's icount registers, and fe_prio_order
and fe_throttle come straight from the tracker's output registers, because the
priority takes one cycle from registered counts to registered output. These
paths cross the 11.88 um strip without a register. ring_out is driven from
u_bank3's node register across the whole south strip, which the ring's 6 ns
covers easily.

10.3 Partition Budgets
----------------------

Every other path between the top and a partition runs from a register on one
side to a register on the other. A partition input arrives at most 65% of
the period after the clock, at 696.4 ps, and the partition's pin-to-register
path uses the remaining 375.0 ps, or 345.0 ps less uncertainty. A partition
output is driven from a register and leaves the same 65% for the top, so the
partition's register-to-pin path has 375.0 ps. The top's share covers the
longest wires of section 8.3.

The tracker's icount input is budgeted from the top's 430 ps input delay, and
its prio_order and throttle outputs from the top's 480 ps output delay, each
with 25 ps added for the port buffer and the strip.

11 Sign-off Levels
==================

Each level is signed off by the project's sign-off command with its own
configuration, which includes the locked limits file of the same name. The
table below lists the configurations and the main limits in those files.

=======  ========================  ===============================  ========  =========  =======
Level    Configuration             Limits file                      Cells     Top layer  IR drop
=======  ========================  ===============================  ========  =========  =======
Top      signoff/dunnart_bce.toml  signoff/dunnart_bce.limits.toml  20,000    M7         1.5%
Bank     signoff/bce_bank.toml     signoff/bce_bank.limits.toml     40,000    M6         1.0%
Tracker  signoff/bce_tracker.toml  signoff/bce_tracker.limits.toml  38,000    M5         1.0%
=======  ========================  ===============================  ========  =========  =======

The cells setting bounds the synthesized cells, which may reach 1.5 times
it. Every level is timed with the clocks of section 3.1 in func and shift,
with maximum transition 200 ps on signal nets. The top also carries the port
budgets of section 10.2 and the goals of 4.0 lookups and 4.0 updates per cycle
in the sustained workload.

The project's own scripts measure what the command does not. These are the
utilization of each partition, the strip and channel widths, the SLVT share
of cells (at most 25%), the hold-buffer share of cell area (under 10%), flat
timing across the hierarchy, flat skew, a scan shift simulation through every
chain, a four-state reset simulation in which no control output is unknown
after reset, the cells as placed, and the ECO changes per partition.

11.1 B-Stepping
---------------

B-stepping tightens the hold uncertainty to 10 ps and the maximum transition
to 150 ps. It is closed by an ECO script on the routed A-stepping database,
which ships as closed. The clock tree, macros, outlines, pins and power grid
are frozen, and the bank stays one master. The ECO may size cells, swap Vt
within the SLVT cap and insert buffers, adding or moving at most 4% of each
partition's instances, and it must keep setup slack at zero or better and
stay equivalent to the unchanged RTL. Each level has its own B-stepping
configuration (dunnart_bce_b, bce_bank_b, bce_tracker_b) with the same
limits and a frozen table. Its modes read the B constraints
(``LEVEL_b.sdc``, ``LEVEL_b_shift.sdc``), which source the A constraints and
set both B-stepping rules. The rules stand in the constraints alone, because
the locked limits' clock entries bind ahead of any that a configuration
adds.

The A-stepping database is closed with the margin that the ECO needs to stay
within 4% of each partition's instances. That margin is sized from the
B-stepping violations counted on the routed database (make bstep-count), as
the next table gives for the A layouts of release 1.3 (Runs, run 27).

===========  =========  ================  ===================  ===========
Level        Budget     Hold below 0 at   Pins above 150 ps    Worst hold
             (4%)       10 ps, SS and FF  (SS, FF)             at 5 ps, FF
===========  =========  ================  ===================  ===========
bce_bank     1,281      0                 0, 0                 15.9 ps
bce_tracker  1,370      0                 0, 0                 13.7 ps
dunnart_bce  397        0                 0, 0                 13.1 ps
===========  =========  ================  ===================  ===========

Raising the hold uncertainty from 5 to 10 ps lowered every worst hold slack
by exactly 5 ps, so a level whose worst hold slack at 5 ps uncertainty is at
least 5 ps needs no hold buffer at B-stepping. The A-stepping closure keeps
that margin of 5 ps at every corner. The flow repairs hold with a margin of
15 ps in the partitions and 10 ps at the top, which covers it. No pin is
above 150 ps, so the ECO needs only the few changes of its 2% transition
margin, below.

The ECO stage (make eco-LEVEL) repairs only the rules that a level misses,
with no hold margin, so that a level that meets a rule is left as it
stands. It counts and repairs transitions against the limit less 2%
(147 ps), because the sign-off command's extraction read 150.1 ps on a bank
pin that the flow's own extraction had at 149.7 ps (Runs, run 26); the
check at the end of the stage holds the limit itself. In release 1.3 it
found no hold endpoint below zero at any level and 22 pins above 147 ps in
the tracker, none in the bank or the top. It added six buffers, resized
three cells and swapped one in the tracker, 10 of its 34,260 instances
(0.7% of its budget), and changed nothing in the bank and the top (Runs,
run 27). After the ECO the bank, the tracker and the top keep 10.9, 8.7 and
8.5 ps of hold at 10 ps uncertainty in the flow's own timing, and 10.5,
4.9 and 9.1 ps in the sign-off command's (Runs, run 27).

On the B layouts the B-stepping count passes only when no hold endpoint is
below zero at 10 ps and no pin is above 150 ps, because the ECO has already
been applied there. Its failing case (make bstep-count-b-bad) holds the B
layouts to a transition limit of 60 ps with no repair allowed.

12 Area Recovery
================

12.1 Bank
---------

The bank is placed four times, so every cell that it saves counts four
times in the block. The changes below keep the value at every output port in
every cycle. Each was estimated from the bank's units of release 1.1 (Runs,
run 12) before its RTL was written, with the reads, selects and gates that it
adds, and is kept only where a trial synthesis of the bank confirms a saving.
The flat synthesized bank of release 1.1 holds 28,384 cells in run 12.

The kit's only scan flip-flop (SDFH, the twin of DFFHQN) has an inverted
output, and synthesis keeps the polarity of every register so that the
equivalence checks can pair registers. Every register whose readers want its
true value therefore gets an inverter, one for each of the 1,024 counter-value
bits of the WCB. A register that stores the complement of its value loses
that inverter, and the inversion at its input is taken up by the last gate of
the update, which the kit has in inverting forms.

A register that loads on an enable holds through a select from its own
output. A clock gate through the wrapper bce_clock_gate replaces those
selects for a group of registers that loads together. Its test enable is the
bank's scan_en, so every gated register shifts in shift mode. A gate costs
one cell and its enable, so only groups of three bits or more are gated, and
registers with an enable of their own (the age order pairs, two-bit entry
states and three-bit fill waits) keep their select.

The estimates are given below, largest first. Planned counts are at
synthesis and run on from 28,384.

==  =======================================  =================  ==============================================  ==============================================  ========  ========
No  Change                                   Unit (run 12)      Removes                                         Adds                                            Estimate  Planned
==  =======================================  =================  ==============================================  ==============================================  ========  ========
1   Counter values stored inverted           WCB entry update   1,024 output inverters of the counter values    up to 256 input inversions that the update      -800      27,584
                                             15,421             (entry_data)                                    gates do not take up
2   Register clock gates: WCB tags, WCB      WCB entry update   hold selects of 144 tag, 128 idle-count and     37 gates (16 tag, 16 idle count, 5              -250      27,334
    idle counts and ring configuration       15,421, ring       31 configuration bits, about 303 cells          configuration) and 16 enable gates of the
                                             node 1,225                                                         idle counts
3   Fill word selected once per entry        WCB entry update   the fill-complete and array-decode terms of     64 array selects (4 per entry) shared by the    -200      27,134
                                             15,421             each counter's fill select, about 1,280 terms   16 counters of the entry, and the flag term
                                                                                                                of each counter
4   Operation of each port and counter       WCB entry update   1,024 per-counter select gates (writing and     256 gates of a port's operation and counter,    -770      not kept
    decoded once for all entries             15,421             counter match)                                  shared by the 16 entries
5   Free clear folded into the reset term    WCB entry update   4 clear gates a counter, 1,024 in all           one OR a counter, 256 in all                    -770      not kept
                                             15,421
6   Held and increment count added first     WCB entry update   none                                            a second saturation a counter                   +250      not kept
                                             15,421
==  =======================================  =================  ==============================================  ==============================================  ========  ========

Changes 4 and 5 were larger on paper, but trial synthesis of the bank did not
confirm them once changes 1 to 3 were in (Runs, run 20). Change 5 also rests
on the rule that a free entry is never written, which holds in the design but
is not visible to a combinational check. Change 6 was tried because the fill
word and the held count meet only at the fill, and it lost. The measured
figures of every change are given in run 20.

12.2 Tracker
------------

Release 1.1 synthesizes the tracker to 33,333 cells and places it at 38,898
(Runs, runs 12 and 18). Every change below keeps the value of every output
port in every cycle. Each was estimated from the units of section 2.3 and
from the flat netlist of release 1.1 before its RTL was written, with every
read, select and gate that it adds. The estimates are given below, largest
first, each with the planned flat count of the tracker once it and the
changes above it are in.

=============================  ================  ===========  ==========  ========  =======
Change                         Unit              Release 1.1  Removes     Adds      Planned
=============================  ================  ===========  ==========  ========  =======
Block register clock gates     Checkpoints,      9,052        7,379       3,712     29,700
                               per-block state   16,589
Low and unresolved flag        Per-block state,  16,589       1,000       250       28,950
                               counts            4,809
Event count                    Counts            4,809        4,550       5,300     not built
=============================  ================  ===========  ==========  ========  =======

Block register clock gates
    A recorded block loads its thread, seq, checkpoint and both predicted
    directions together, 28 flip-flops, and holds them until it is recorded
    again. In release 1.1 each of these 3,584 flip-flops feeds its own output
    back through its hold and record select, 7,379 cells in the flat netlist
    (4,454 for the checkpoints, 489 for the predicted directions, 1,966 for
    seq and 470 for the thread). One clock gate per block, enabled by the
    block's write decode, leaves each flip-flop only the select between the
    two record blocks, one cell each, and adds 128 gates. The write decode
    exists already, so the gate adds no select.

Low and unresolved flag
    The low and resolved flags of a branch are read only by the count, as
    live and low and not resolved. One flag holding live and low and not
    resolved is loaded on a record and cleared by a squash, a resolution, a
    flush mark or a retirement, and it gives the same count at the same
    edge. It removes 256 flip-flops, the hold and select of the low flag
    (488 cells) and the three-input term of every branch in the count
    (about 256 cells), and adds the record select of the new flag (about 250
    cells). The mispredicted and live flags stay, because retirement and
    the repair read them.

Event count
    An event count keeps a 9-bit count per thread and changes it by the
    branches whose live and low and not resolved flag falls or rises at an
    edge, two edges after the flags, as the recount does. A branch can fall
    in one cycle through a squash, a resolution, a flush mark, a retirement
    or a record over a live block. A flush squashes up to 254 branches of its
    thread at once, so the falls of the flushing thread still need a
    popcount of 256 flags (about 640 cells), and the fall vector needs 256
    flip-flops and about 512 cells to form from the next state. The falls of
    the other threads come from at most four resolutions, three block
    releases and two records, each read by a 256-to-1 or 128-to-1 select of
    the flag and the thread (about 3,300 cells), with a compare of the ports
    so that a branch named twice counts once. With the adders into the four
    counts this is about 5,300 cells against the 4,550 that the recount
    keeps after the change above, so it is not built.

Changes estimated and not built
    The checkpoint could move into the 26 unused bits of the payload word,
    but a flush would then read an array, taking a read port from the
    retirements and adding a cycle before the repair, both seen at the
    ports. A 7-bit seq would take an older block of the thread for a
    younger one once the thread holds more than 64 blocks. The ring's
    configuration registers reset synchronously, so a clock gate would
    still leave one gate per flip-flop and saves nothing. The held words of
    the clock crossing are in a module that the bank and the top share.
    Holding seq and thread inverted, so that the flip-flops' QN output gives
    them without an inverter, was tried in synthesis alone and gave 901
    cells more.

The results of the two changes that were built are given below, with the
flat synthesis, the placed design before the clock tree and the routed
layout (Runs, run 21).

==========================  ===========  ==========  ==========  ==========
Figure                      Release 1.1  Clock       Low and     Estimate
                                         gates       unresolved
==========================  ===========  ==========  ==========  ==========
Flat synthesis, cells       33,333       29,269      28,552      28,950
Flip-flops                  5,974        5,974       5,718       5,718
Clock gates                 4            132         132         132
Placed cells                38,048       33,745      32,863
Placed setup slack (ps)     +61.8        +51.1       +82.4
Utilization, placed         50.0%        47.1%       45.8%
Routed cells                38,898                   35,211
Hold buffers, routed        533                      1,644
==========================  ===========  ==========  ==========  ==========

The clock gates removed 4,064 cells at synthesis against the 3,667
estimated. The two units that they changed fell by 3,829 (per-block state
from 16,589 to 15,373 and checkpoints from 9,052 to 6,439), and the rest
came from units that the change left alone, mostly the tracker level and
the counts, which the synthesis mapped differently.

Each gated flip-flop now takes its record data through a single select, and
its clock arrives through the gate, so hold repair added 1,111 buffers more
than in release 1.1, 571 of them on the inputs of the gated flip-flops. The
tracker's outline is that of release 1.1, so the utilization falls below the
52% target until the outline is derived again.
