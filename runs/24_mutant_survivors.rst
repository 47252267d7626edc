==================================================
Run 24: Mutant Survivors of the Area-Recovery RTL
==================================================

The mutants check of the top on the area-recovery RTL (runs 20 and 21)
passed its bars with one survivor among the mutants drawn over all modules
and four among those in control logic. The bank and tracker configurations
were then checked on the same RTL. Every survivor was worked through the
RTL to the ports. Four of them can be seen at the ports, and a new
directed testbench, tests/bank_ring_tb.sv, catches each of those, on a
scratch copy of the RTL and in the top's mutants check. The other three
change nothing that the interface fixes, for the reasons given below.

1 Checks Run
============

Each configuration ran the mutants check at five threads
(``signoff run signoff/LEVEL.toml --only mutants -j 5``), each into its own
folder and one at a time, and the top's runs added the coverage check. The
first runs measured the main bench alone, and the second runs of the top
and the bank measured it with the new testbench as an extra bench. The
results are listed below.

==============  ====================  ==============  ==============  ===========
Level           Bench                 All modules     Control logic   Survivors
==============  ====================  ==============  ==============  ===========
dunnart_bce     main                  29 of 30        16 of 20        31, 97, 99,
                                                                      105, 107
dunnart_bce     main and directed     30 of 30        19 of 20        107
bce_bank        main                  30 of 30        18 of 20        94, 103
bce_bank        main and directed     30 of 30        18 of 20        94, 103
bce_tracker     main                  30 of 30        20 of 20        none
==============  ====================  ==============  ==============  ===========

The bars are 26 of 30 and 14 of 20 at each level, so every level passes.
In the top's second run the directed runs caught survivors 31, 97, 99 and
105 of the first, each in the run named in section 2, and the coverage
check beside it passed (lines and branches at 100%). The report notes that
the main bench alone reaches 29 of 30 and 16 of 20, which is what counts at
a release::

    PASS  mutants      2 of 2 items passed, 1328 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
            note: survivor 107 (control): rtl/bce_cfg_xfer.v:55: the value after 'if (!ring_rst_n) begin' stuck at 1, in the logic of u_tracker.u_ring.u_xfer.started

The bank's checks ran in 591 and 673 s, the tracker's in 328 s and the
top's second in 1,328 s. The bank's draw holds none of the four mutants
that the directed runs answer, and its result did not change.

2 Survivors
===========

The verdict of every survivor is listed below. The numbers are those of
each level's own draw.

=======  ======  ==========================================  ==========================================
Level    Number  Change                                      Verdict
=======  ======  ==========================================  ==========================================
top      31      test pin of the idle count gate of entry    caught by writeback_pairs
                 9 in u_bank3 inverted
top      97      idle count gate of entry 1 in u_bank0       caught by writeback_pairs
                 always enabled
top      99      every ring write to u_bank0 also loads      caught by registers
                 WB_IDLE
top      105     u_bank1's core side captures in every       caught by status_age
                 cycle of a request
top      107     ``started`` set by the ring reset in        not visible at the ports (section 5)
                 u_tracker
bank     94      held configuration loaded in every ring     free within the interface (section 6)
                 cycle but the one that toggles the request
bank     103     u_bank0's cfg_valid set in every cycle      not visible at the top's ports
                 without a capture                           (section 6)
=======  ======  ==========================================  ==========================================

3 Idle Count Gates
==================

Each WCB entry's idle count has its own clock gate, enabled by reset, a
restart (an update or a fill completion) or a count above zero. The gate is
more than a power saving. With the gate closed a count of zero holds, and
the entry stays expired, but a clock through the open gate loads zero minus
one. The count then wraps to 255 and the entry is no longer expired.
Survivor 97 holds the gate of entry 1 in u_bank0 open. Survivor 31 inverts
the gate's test pin, which is scan_en and so 0 in functional mode, and
opens the gate of entry 9 in u_bank3 in the same way.

An expired entry that its array writes back in its own expiry cycle is
freed either way, so the change shows only when two entries of one array
expire together. The array writes back the older one first (Dunnart-BCE
Specification, section 5.4), and the younger one must follow in a later
cycle. With the gate open it stays about 256 cycles longer. The main
bench's writeback sweep expires one entry at a time in array 0, so it
cannot see this.

The writeback_pairs run of the new testbench sets WB_IDLE to 40 and places
a pair of entries P and E in array 0 of a bank, P older, for every bank and
every entry E. One retirement updates both, so both are idle for WB_IDLE
cycles at the same edge. Thirty cycles after that an update of E's row must
find no entry. Probes hold array 0's read port, so the new fill turns
urgent and exactly one probe loses (Dunnart-BCE Interface, section 5.1). An
entry still held takes the update and no probe loses. E is placed in one of
three ways, with every other entry in arrays 1 to 3:

* Entries 1 to 8 take one allocation a cycle, which goes to the lowest free
  entry, with P first and blockers after it.
* Entries 9 to 15 are allocated in one cycle with P, as the highest and the
  lowest free entry, below keepers that an update every 20 cycles holds
  while the lowest entries allocated beside them leave.
* Entry 0 is freed below P by an entry that leaves while one update keeps P.

No more than eight entries are in use, because fewer than eight free
entries force writebacks in every array. Entry 8 needs nine, and an older
entry in array 0 takes the one forced writeback there. Blockers and
keepers lie at entries whose own run came earlier, so a fault at one entry
is found at that entry and not hidden by a moved placement.

The unchanged RTL loses exactly one probe for all 64 pairs. Sixteen scratch
builds, each with the gate of one entry open in every bank, failed at that
entry in all four banks. Builds for entries 12 and 13 also failed later at
entry 10, where a keeper that stayed moved the placement.

4 Register Write Decode
=======================

Survivor 99 loads WB_IDLE of u_bank0 with the data of every write to that
node. The main bench's ring run writes every register of a node in address
order with WB_IDLE last, and its writes to read-only and unknown addresses
carry the same pattern, so each read-back still matches. Its later writes
change WB_IDLE only inside the core, where nothing measures the writeback
time.

The registers run writes a distinct value to each of the five registers of
every bank, each write followed by the complement to a read-only or unknown
address, in four rounds that alternate the address order, and reads all
twenty back after each round. On the scratch copy it failed in every round
at bank 0, register 4::

    BENCH ERROR 1243300: round 0 bank 0 register 4: seen 60, expected 9f

5 Handshake
===========

Survivor 105 makes u_bank1's core side capture in every clk cycle while the
synchronized request is 1, where it should capture once when the request
changes. The configuration then lands one or two clk cycles earlier in
every other round, which the interface leaves free (section 5.8). The
status word is also taken again in each of those cycles, so the snapshot
that the ring captures at the end of the round is under one clk cycle old,
instead of at least two ring cycles (specification, section 7.2). The main
bench checks that age only at u_bank0 and the tracker.

The status_age run checks it in every bank. A lookup that loses array 0 of
the bank is the event, and back-to-back reads of LOOKUPS_LOST surround it.
A read that the node answers within three ring cycles of the event must
show the count before it, and one ten ring cycles after must show the
count after it. The event time steps by 7 clk cycles through one handshake
period of six ring cycles in 16 trials a bank, and odd trials move the
reads by one ring cycle. With the unchanged RTL no read in any bank shows
the new count within four ring cycles of the event. The scratch copy
failed in bank 1 only::

    BENCH ERROR 6893300: bank 1 trial 5: read answered 27.7 ns after the event shows 6 (count before 5)
    BENCH ERROR 7493300: bank 1 trial 7: read answered 19.9 ns after the event shows 8 (count before 7)

Survivor 107 sets ``started`` in u_tracker's ring reset, so the first round
after a ring reset copies the held status word to the ring side instead of
leaving it at zero until the first whole transfer. No port can show this.
The ring reset holds the request at 0 for at least five ring edges. The
core follows within three clk cycles and the acknowledge synchronizer within
two ring edges, so the first round always falls at E5, the first running
edge, and the first whole transfer loads the status at E8. From E8 on both
versions hold the same word. A read whose command enters at E5, the first
word accepted (interface, section 6.3), has its data replaced at node k at
edge E6+k with the value after E5+k. Node 3 therefore sees the value after
E8, and only nodes 1 and 2 can be read before the first transfer ends.
Release 1.1 gave the same reason (run 18). It rests on this analysis and
the main bench's ring reset run, and no directed run was added for it.

6 Bank Survivors
================

The bank's check draws its mutants in u_bank0 alone. Survivor 94 loads the
held configuration in every ring cycle of the wait and in reset, but not at
the edge that toggles the request. The core then takes the ring register of
one ring cycle earlier, so a write reaches the core at most one round
later, about 4.3 ring cycles after its data word against 3.3, within the
about 6 ring cycles that the interface allows. Release 1.1 left the same
change as free (run 14).

Survivor 103 sets u_bank0's cfg_valid in every cycle without a capture, so
the bank's ready no longer waits for a transfer. After a core reset the
first capture comes within about 30 clk cycles, well before the 128-cycle
table clear that also holds ready. With the ring held in reset the bank
becomes ready early, but fe_ready is the AND of all partitions' ready and
the tracker still waits for its own transfer. The change shows only at the
bank partition's own ready port, as release 1.1's survivor 101 did (run 18).

The directed testbench runs under the bank's configuration as well, and
the bank's second check left these two survivors as before.

7 Bad Cases and Run Times
=========================

Each sed script in tests/cases/mutants/ runs over every RTL file of a
scratch copy and gives the mutated instance its own condition through the
bank's node id, so that only the surviving instance changes. make
sim-bank-ring-bad requires each run to end in BENCH FAIL with an error at
that instance.

=========================  ===============  =====================================
Case                       Run              Result
=========================  ===============  =====================================
idle_gate_open             writeback_pairs  BENCH FAIL, bank 0 entry 1, 0 lost
idle_gate_test_pin         writeback_pairs  BENCH FAIL, bank 3 entry 9, 0 lost
wb_idle_any_write          registers        BENCH FAIL, bank 0 register 4, rounds
                                            0 to 3
capture_while_requested    status_age       BENCH FAIL, bank 1 trials 5 and 7
=========================  ===============  =====================================

The make targets took the times below on the shared machine, with the
simulator at -O0 as for the main bench.

=====================================  =========  ========================================
Target                                 Time       Content
=====================================  =========  ========================================
``sim-bank-ring``                      1 min 49   build and the three runs
``sim-bank-ring``, runs only           61 s       registers 6.6 s, status_age 25.7 s,
                                                  writeback_pairs 28.4 s
``sim-bank-ring-bad``                  4 min 4 s  four builds and one run each
=====================================  =========  ========================================

The three runs take 4,966, 18,617 and 19,164 clk cycles.

8 Not Checked
=============

The extra bench counts only for the mutants and coverage checks, so the
sign-off command's bench check (15 of 15 items passed) did not run it. It
was not run in the four-state simulator, nor on netlists, and none of the
B configurations' checks was run. Survivor 107 has no directed run, and survivor 31's effect
in shift mode, where the inverted test pin closes the gate, was not
simulated. The new make targets are not in CI. The writeback_pairs
placement relies on the allocation order (lowest, highest, second lowest
and second highest free entry), which the interface does not fix. A new
order would move E to other entries without a failure, and some entries
would then go unchecked.
