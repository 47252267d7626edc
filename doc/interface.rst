=====================
Dunnart-BCE Interface
=====================

1 Ports
=======

Dunnart-BCE meets the branch predictor and fetch on its north edge, rename on
its south edge, the back end on its east edge, and the register ring, the
resets and test on its west edge. Every port is in the clk domain except
ring_clk, ring_rst_n, ring_in and ring_out, which are in the ring_clk domain.
The scan ports are used only in shift mode, and each chain stays in one
clock domain.

Thread ids are 2 bits (threads 0 to 3). A lookup cycle carries two fetch
blocks b = 0, 1 of two branches each, branch k = 0 being the older. The lookup
slot is s = 2b + k. A packed port holds the W-bit field of slot, block,
thread, resolution or retirement i at [W*i +: W]. Block b is present in a
cycle when fe_valid[2b] or fe_valid[2b+1] is 1, and a block with only branch
1 valid is legal.

1.1 Clocks, Resets and Test
---------------------------

The clock, reset and test ports are listed below.

==========  ===  =====  ==========================================================
Port        Dir  Width  Meaning
==========  ===  =====  ==========================================================
clk         in   1      core clock, 1071.4 ps (10 ns in shift)
rst_n       in   1      core reset, active low, asserted asynchronously
ring_clk    in   1      ring clock, 10 ns, asynchronous to clk
ring_rst_n  in   1      ring reset, active low, asserted asynchronously
scan_en     in   1      1 in shift mode
scan_mode   in   1      1 in shift mode
scan_in     in   22     chain inputs
scan_out    out  22     chain outputs
==========  ===  =====  ==========================================================

1.2 Fetch Side
--------------

The lookup inputs from the branch predictor and fetch are listed below.

=============  ===  =====  ======================================================
Port           Dir  Width  Meaning
=============  ===  =====  ======================================================
fe_valid       in   4      per slot, a lookup
fe_pc          in   64     per slot, 16 bits of the branch address
fe_tage        in   12     per slot, TAGE provider strength, 3 bits unsigned
fe_margin      in   32     per slot, perceptron margin magnitude, 8 bits unsigned
fe_pred_taken  in   4      per slot, predicted direction
fe_block_id    in   14     per block, 7-bit fetch block id
fe_thread      in   4      per block, 2-bit thread
=============  ===  =====  ======================================================

The outputs to fetch are listed below. Each is driven from a register.

=============  ===  =====  ======================================================
Port           Dir  Width  Meaning
=============  ===  =====  ======================================================
fe_conf_valid  out  4      per slot, a confidence answer
fe_conf_high   out  4      per slot, 1 for high confidence
fe_prio_order  out  8      four thread ids, [1:0] highest priority, [7:6] lowest
fe_throttle    out  4      per thread, throttle fetch of that thread
fe_ready       out  1      lookups and back-end events are accepted
=============  ===  =====  ======================================================

1.3 Rename and Back End
-----------------------

Rename supplies one input, and the back end supplies resolutions,
retirements and one flush per cycle, as listed below.

===============  ===  =====  =====================================================
Port             Dir  Width  Meaning
===============  ===  =====  =====================================================
rn_icount        in   32     per thread, in-flight instruction count, 8 bits
be_res_valid     in   4      up to four resolutions
be_res_block     in   28     per resolution, 7-bit block id
be_res_slot      in   4      per resolution, branch within the block (0 or 1)
be_res_mispred   in   4      per resolution, the branch was mispredicted
be_ret_valid     in   2      up to two retirements
be_ret_block     in   14     per retirement, 7-bit block id
be_flush_valid   in   1      one flush
be_flush_thread  in   2      thread of the flush
be_flush_block   in   7      block id that the flush names
be_flush_slot    in   1      branch within that block (0 or 1)
be_flush_taken   in   1      actual direction of that branch, for a branch flush
be_flush_kind    in   2      0 branch flush, 1 squash from the named branch,
                             2 or 3 squash after the named block
===============  ===  =====  =====================================================

A branch flush names the mispredicted branch, which is kept with its actual
direction. A flush that no branch caused (an exception, an interrupt or a
replay) is sent as one of the squash kinds and marks no branch mispredicted.
It names the first branch to be squashed (kind 1), or the block whose
branches are all kept when the flush point lies after its last branch
(kind 2). Section 6.4 of the Dunnart-BCE Specification gives what each kind
squashes and how the history is repaired.

1.4 Ring
--------

The ring ports carry one 16-bit word per ring_clk cycle.

========  ===  =====  =========================================================
Port      Dir  Width  Meaning
========  ===  =====  =========================================================
ring_in   in   16     ring words in, idle 0x0000
ring_out  out  16     ring words out, driven from the last node's register
========  ===  =====  =========================================================

2 Port Timing
=============

Edges are rising edges of clk. An input sampled at edge n was presented in
the cycle that ends at edge n, and an output updated at edge m shows its new
value in the cycle after m.

2.1 Acceptance
--------------

The block accepts the fe\_ lookups and the be\_ events sampled at edge n only
when fe_ready, as seen at the port in that cycle, is 1. Inputs presented while
fe_ready is 0 are ignored. Once fe_ready is 1 it stays 1 until the next core
reset. rn_icount is sampled at every edge.

2.2 Lookups
-----------

Every accepted lookup is answered unless a core reset comes first. A lookup
sampled at edge n drives fe_conf_valid[s] and fe_conf_high[s] from edge n+6 to
edge n+7, so a lookup presented in cycle t is answered in cycle t+7.
fe_conf_valid and fe_conf_high are 0 in every other cycle. The answer is the
vote of the Dunnart-BCE Specification, section 5.2, on the counter that the
lookup's index selects (section 4.2 there). A lookup that loses arbitration
(section 5.1 below) returns low.

2.3 Priority and Throttle
-------------------------

fe_prio_order and fe_throttle are registered at every edge from the icount and
low-confidence count registers, as the specification gives in section 6.9. A
change of rn_icount sampled at edge m shows in the order registered at m+1.
The low-confidence counts follow the tracker's flags two edges later, and the
outputs one edge after that. The table below gives the resulting edges.

====================================  ===============  ===================================
Event                                 Flags change at  fe_prio_order, fe_throttle change at
====================================  ===============  ===================================
rn_icount sampled at m                none             m+1
lookup sampled at n, recorded         n+8              n+11
resolution sampled at S               S+2              S+5
flush sampled at F                    F+2              F+5
====================================  ===============  ===================================

2.4 Training
------------

A retirement sampled at R0 sends one update for each of its valid and live
branches, as the specification gives in sections 4.3 and 6.6. The updates
reach the bank input registers at R0+5. Section 5.2 gives which updates a
lookup sees.

3 Interface Rules
=================

Fetch and the back end must keep the rules below. The testbench checks each
of them with an assertion. The outcome when a rule is broken is stated so that
the block's behaviour stays defined.

====  ======================================================  ==================================================
Rule  Requirement                                             Outcome when broken
====  ======================================================  ==================================================
1     The two blocks of one lookup cycle, when both are       Both blocks are answered normally. Their payload
      present, have ids that differ in bit 0.                 words meet in one array at one edge, block 0's
                                                              is written and block 1's is dropped. Block 1's
                                                              flags are still recorded, so its retirement
                                                              trains from a stale payload word. When both
                                                              blocks carry one id, block 1's flags overwrite
                                                              block 0's.
2     The two retirements of one cycle have ids that differ   The second retirement waits in the retire queue
      in bit 0.                                               (section 5.5).
3     The back end names a block in a resolution,             A retirement sampled 6 cycles after the lookup
      retirement or flush no sooner than 12 cycles after      frees the block and trains from the payload word
      the cycle of its lookup.                                that the id held before. Any other event that
                                                              reaches the tracker before the record finds the
                                                              block not valid and is ignored.
4     After a flush of thread T presented in cycle f, fetch   The lookups of T sampled at F+1 to F+3 are
      presents no lookup of T in cycles f+1 to f+3 (R = 3).   answered but not recorded, because they carry
                                                              the old epoch. Their directions shift into
                                                              hist[T]. Those sampled at F+1 and F+2 are
                                                              overwritten by the repair at F+3, and those
                                                              sampled at F+3 shift in after it, at F+4.
5     Fetch reuses a block id only after that block has       The new record overwrites the block that still
      retired or been squashed.                               holds the id.
6     The back end retires the blocks of one thread in fetch  The age compare of a later flush of that thread
      order.                                                  can misjudge a block that retired out of order,
                                                              which is then squashed or kept wrongly.
====  ======================================================  ==================================================

F is the edge that samples the flush of rule 4, the one that ends cycle f.

4 Register Ring
===============

4.1 Transfers
-------------

The ring passes through six nodes, each one register stage, so a word sampled
at ring_in at ring edge k leaves ring_out after edge k+5. A transfer is a
command word followed by its data word. The word after a command word is
always taken as its data word, whatever its bit 15. The command word is laid
out as the next table shows.

=======  =========  ==========================================================
Bits     Field      Meaning
=======  =========  ==========================================================
[15]     command    1 in every command word
[14]     write      1 for a write, 0 for a read
[13:11]  node       0 top, 1 u_bank0, 2 u_bank1, 3 u_tracker, 4 u_bank2,
                    5 u_bank3
[10]     ack        0 when sent, set by the addressed node
[9:8]    reserved   must be 0
[7:0]    register   register address within the node
=======  =========  ==========================================================

The addressed node sets ack in the command word it forwards. On a write it
takes the data word, and on a read it replaces the data word with the
register's value. Every node forwards all other words unchanged. A command
that names no node comes back with ack clear and its data word unchanged. A
read of an unknown address returns 0, and unused high bits read 0. Writes to
read-only or unknown addresses are ignored.

A read returns the ring-side copy of a register. A write changes that copy at
once and reaches the core through the handshake of the specification, section
7.2, within 4 ring cycles. A status register read over the ring is at most 7
ring cycles old.

4.2 Registers
-------------

The registers of each node are listed below. Node 0 is the top, nodes 1, 2, 4
and 5 are the banks, and node 3 is the tracker. Every bank has the same set.

=======  ==========  ====================  ======  ======  ======  ===================================
Node     Address     Name                  Access  Reset   Bits    Meaning
=======  ==========  ====================  ======  ======  ======  ===================================
0        0x00        IDENT                 RO      0xBCE1  15:0    block identity
0        0x01        SCRATCH               RW      0x0000  15:0    free for software
bank     0x00        VOTE_TABLE            RW      0x00E8  7:0     high for vote value v at bit v
bank     0x01        CTR_THRESHOLD         RW      0x0008  3:0     counter threshold
bank     0x02        TAGE_THRESHOLD        RW      0x0004  2:0     TAGE provider strength threshold
bank     0x03        MARGIN_THRESHOLD      RW      0x0020  7:0     perceptron margin threshold
bank     0x04        WB_IDLE               RW      0x0010  7:0     idle cycles before writeback, 0 off
bank     0x10        LOOKUPS_LOST          RO      0       15:0    lookups lost, wrapping
bank     0x11        LOOKUPS_LOST_TO_FILL  RO      0       15:0    lookups lost to an urgent fill
bank     0x12        UPDATES_APPLIED       RO      0       15:0    updates applied, wrapping
bank     0x13        UPDATES_DROPPED       RO      0       15:0    updates dropped, wrapping
3        0x00        PRIO_SHIFT            RW      0x0003  2:0     icount granularity as a shift
3        0x01..0x04  THROTTLE_T0..T3       RW      0x0000  8:0     throttle threshold, 0 off
3        0x10        RETIRES_QUEUED        RO      0       15:0    retirements queued, wrapping
3        0x11        RETIRES_DROPPED       RO      0       15:0    retirements dropped, wrapping
3        0x20..0x23  LOWCONF_T0..T3        RO      0       8:0     low-confidence count per thread
=======  ==========  ====================  ======  ======  ======  ===================================

The RW registers are ring-domain registers reset by ring_rst_n. The RO status
values are clk-domain counters and counts cleared by rst_n, seen through the
last snapshot. A bank's status counters take each event one cycle after it
happens, so a snapshot can leave out the events of its last cycle. The
tracker counts a retirement sampled at R0 in RETIRES_QUEUED or
RETIRES_DROPPED at edge R0+2.

5 Collisions
============

This section gives the outcome wherever requests meet on one address or
resource. Where the order is free, the text says so.

5.1 Lookups on One Array or One Row
-----------------------------------

Lookups of one cycle go to the bank that index[1:0] names and the array that
index[3:2] names. Lookups to different arrays never interact. Among the
lookups to one array, the lowest-numbered slot wins, every other lookup naming
the same row also wins, and the others lose. Lookups naming the same row, and
so also the same counter, share one read and get the same value. When a fill
of that array has waited 4 cycles it is urgent. Then only the lookups that name
the fill's row win, and the others lose. Every lost lookup returns low and
counts in LOOKUPS_LOST, and those lost to an urgent fill also count in
LOOKUPS_LOST_TO_FILL. The urgent fill is the one outcome that the ports cannot
predict, and it shows only in that counter.

5.2 Lookup and Update of One Counter
------------------------------------

A lookup sampled at edge n gets the counter after every update that was in its
bank's input register at edge n+1 or earlier, and after none from edge n+2 or
later. A lookup and an update that reach the bank in the same cycle therefore
see the value before the update. At the ports, the lookup sees the updates of
every retirement sampled at edge n-4 or earlier and of none sampled at n-3 or
later. A retirement that waits d cycles in the retire queue counts as sampled
d cycles later. It makes no difference whether the counter is in the WCB, in
the array, or in a fill or writeback at the time.

5.3 Two Updates of One Counter
------------------------------

Updates of one counter in one cycle are applied in port order, 0 to 3, where
the port of branch k of the retirement in position i is 2i+k. A retirement
served from the retire queue takes the i that no new retirement served in its
cycle holds, 0 when both are free, so a new retirement on position 0 goes
before a waiting one. A reset followed by an increment leaves 1, and an
increment followed by a reset leaves 0. Updates in different cycles are applied
in cycle order.

5.4 Full WCB
------------

An update whose row has an entry is merged in every case. An update whose row
has no entry allocates one, one entry per row and lowest port first. When no
entry is FREE it is dropped, counted in UPDATES_DROPPED, and the counter keeps
its value. Lookups are not affected. Training is never stalled, so fetch and
the back end see no back-pressure.

5.5 Two Retirements on One Payload Array
----------------------------------------

When the two retirements of a cycle name the same array (rule 2 broken), the
second waits in a queue of 4 entries. Retirements are served strictly in
order, the queued ones first and then the new ones in port order. In each
cycle the first waiting retirement is served, and the second only if it reads
the other array. A new retirement that is not served in its own cycle enters
the queue and counts in RETIRES_QUEUED, provided there is room. Room is
judged after the cycle's service, and a new retirement that finds none is
dropped and counts in RETIRES_DROPPED. A dropped retirement sends no update,
and its block is freed at R0+3. Two retirements of the same block id in one
cycle train once, because the second finds the block no longer valid.

5.6 Flush with Lookups of its Thread in Flight
----------------------------------------------

For a flush of thread T sampled at F that is taken, the lookups of T in
flight are handled by their sample edge n as follows.

* n up to F-7. The lookup is recorded before the flush is applied and is then
  squashed with the other younger blocks of T.
* n from F-6 to F. The lookup is answered but not recorded, because the
  tracker epoch of T has moved before the record is applied.
* n from F+1 to F+3. Rule 4 is broken, with the outcome of section 3.

The lookups of other threads are not affected. Every lookup is answered at
n+6 whether it is recorded or not. The repair replaces hist[T] at F+3, so the
first lookup of T that rule 4 allows (sampled at F+4) hashes with the
repaired history.

5.7 Events on One Block at One Edge
-----------------------------------

The tracker applies the events that meet at one edge in the order record,
resolution, flush. Resolutions and flushes judge whether the named block is
valid from the state before the edge. This gives the outcomes below.

* A resolution and a flush of one branch in one cycle both apply. The branch
  ends resolved and mispredicted.
* A resolution of a branch that a flush squashes in the same cycle has no
  lasting effect.
* Two resolutions of one branch in one cycle set resolved, and mispredicted
  if either says so. Their order is free.
* A block of the flushing thread recorded at the flush's own edge carries
  the new epoch, so it follows the flush. It numbers on from the flush and
  is never squashed by it. (Rules 3 and 4 keep such a record from reaching
  the tracker in practice, because a lookup tagged with the new epoch is
  sampled after the flush has been applied.)
* A flush repairs the history from the flags as they stood before the edge,
  so a resolution of a kept branch applied at the same edge does not change
  the repair.
* A resolution or flush that names a block recorded at the same edge (rule 3
  broken) finds it not valid and is ignored.
* A retirement includes every resolution and flush sampled at its own edge or
  earlier, and none sampled later. A retirement sampled with a flush that
  squashes its block sends no update.

5.8 Configuration Write During Traffic
--------------------------------------

A ring write changes the ring-side register at once and reaches the core at
one clk edge, within the bound of section 4.1. All configuration registers of
one node change together at that edge. Lookups, updates and priority computed
before it use the old values and those after it the new ones. The exact edge
is set by the synchronizers and is free, and so is the order between different
nodes. A test must accept either value while the transfer is in progress.

6 Resets
========

6.1 Reset Timing
----------------

Both domains use the reset pipeline of the specification, section 3.2. Let E1
be the first edge of the domain's clock that samples its raw reset high. The
logic leaves reset after E4 and runs from E5. Each reset must be held low for
at least three edges of its own clock with that clock running, because the
logic takes its reset values at the third edge after the raw reset falls.
Every transfer still in flight at that edge is lost, including those accepted
at the two edges before it.

No port accepts a transfer while the logic behind it is in reset. The first
accepted cycle of every port after each reset is given below.

===========================  ==========================================  ===============================
Port                         After a core reset                          After a ring reset alone
===========================  ==========================================  ===============================
fe\_ lookups, be\_ events    first cycle with fe_ready 1 at the port     not affected
rn_icount                    sampled at E5, shown in fe_prio_order       not affected
                             from E6
ring_in                      not affected                                the word sampled at ring E5
===========================  ==========================================  ===============================

While its domain is in reset, every output holds its reset value.
fe_conf_valid and fe_throttle are 0, fe_prio_order is {3, 2, 1, 0}, fe_ready
is 0 and ring_out is 0x0000. fe_ready rises once the counter table is cleared
(128 cycles) and one configuration transfer is done, about 134 cycles after
the logic leaves reset. It must rise between 128 and 400 cycles after the
logic leaves reset, unless the ring is held in reset, in which case it rises
within 2 ring cycles after ring E5, and not before the table is cleared.

6.2 Core Reset Alone
--------------------

A core reset alone clears every clk-domain register except the
configuration copy and the handshake's acknowledge and held status word.
The counter table is cleared to zero, the WCB and the retire queue are emptied, every block is
freed, and the histories, epochs, counts, status counters and tie pointer
return to zero. Lookups and events in flight are lost without an answer.
The ring keeps running. Its registers keep their values, reads and writes are
served during the reset, and the core captures the ring-side configuration
again, with any write made meanwhile, before fe_ready rises. Until that
transfer the tracker computes fe_prio_order and fe_throttle with the reset
values of PRIO_SHIFT (3) and THROTTLE_T0..T3 (0, no throttle), not with the
ring registers. The handshake goes on through the reset, so a status
register read over the ring during the reset returns either the last
snapshot or the cleared values, each word whole, and the first transfer
after the reset brings counts that restart from zero.

When a ring reset acts within 3 ring cycles of the end of a core reset, the
configuration that the core uses until the first transfer after the ring
reset is free.

6.3 Ring Reset Alone
--------------------

A ring reset alone returns every ring register to its reset value. Words in
the ring are lost, and the nodes output 0x0000 until they leave reset.
Traffic on the fetch and back-end ports goes on, and fe_ready stays 1. The
core keeps its copy of the configuration, or takes a write that was in
flight, until the first transfer after the ring reset, which brings the reset
values to the core within one ring cycle after ring E5. Status registers read
over the ring return 0 until that transfer brings a snapshot.

A transfer must start with its command word at ring E5 or later. A data word
accepted at E5 whose command word was lost in the reset is taken as a new
word.

7 Partition Ports
=================

These notes serve integration of the hardened partitions. All partition
inputs are registered at the partition's input, and all outputs are driven
from registers. Both partitions take the distributed resets of stage 2 of the
reset pipeline, the ring through ring_in and ring_out, and four scan chains
(scan_in[3:0], scan_out[3:0]) with scan_en and scan_mode.

7.1 bce_bank
------------

The bank is one master, placed as u_bank0 to u_bank3 without parameter
override. Its other ports are listed below.

=========  ===  =====  ==========================================================
Port       Dir  Width  Meaning
=========  ===  =====  ==========================================================
ring_node  in   3      node id, tied in the top
lk_valid   in   4      lookup port k valid, for slot k when index[1:0] names the bank
lk_index   in   52     per port, index[14:2] (array [1:0], row [8:2], counter [12:9])
lk_tage    in   12     per port, 3 bits
lk_margin  in   32     per port, 8 bits
lk_high    out  4      per port, vote result, registered at n+4, free for a
                       port without a valid lookup
up_valid   in   4      update port k valid
up_index   in   52     per port, index[14:2]
up_reset   in   4      per port, 1 reset, 0 increment
ready      out  1      table cleared and configuration captured
=========  ===  =====  ==========================================================

The inputs are registered at n+2 for lookups and at R0+5 for updates. The top
may broadcast lk_index, lk_tage, lk_margin and up_index to all four banks,
since only the valid bits are per bank.

7.2 bce_tracker
---------------

The tracker has node id 3 fixed inside. Its other ports are listed below.

==============  ===  =====  ===========================================================
Port            Dir  Width  Meaning
==============  ===  =====  ===========================================================
rec_present     in   2      per block, record packet from the top output register
rec_block       in   14     per block, 7 bits
rec_thread      in   4      per block, 2 bits
rec_epoch       in   8      per block, 4 bits
rec_checkpoint  in   32     per block, 16 bits
rec_valid       in   4      per slot
rec_pred        in   4      per slot, predicted direction
rec_low         in   4      per slot, 1 when answered low
rec_index       in   60     per slot, 15 bits
res\_ group     in   40     res_valid (4), res_block (28), res_slot (4), res_mispred (4)
ret\_ group     in   16     ret_valid (2), ret_block (14)
fl\_ group      in   14     fl_valid (1), fl_thread (2), fl_block (7), fl_slot (1), fl_taken (1), fl_kind (2)
icount          in   32     straight from rn_icount, without a register in the top
prio_order      out  8      straight to fe_prio_order
throttle        out  4      straight to fe_throttle
rep_valid       out  1      repair, registered at F+2
rep_thread      out  2      thread of the repair
rep_history     out  16     repaired history
up_valid        out  4      training update valid, registered at R0+3
up_index        out  60     per port, 15 bits
up_reset        out  4      per port, 1 reset, 0 increment
ready           out  1      configuration captured
==============  ===  =====  ===========================================================

The res\_, ret\_ and fl\_ inputs come from the top's east port registers.
icount, prio_order and throttle are budgeted from the top's port delays plus
the strip, as the specification gives in section 10.3.
