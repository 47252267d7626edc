==============================================================
Run 14: Workload Seeds, Crossing Check and Handshake Survivors
==============================================================

The testbench ran at the frozen RTL in Verilator, on the workload with 48
seeds before the change and 16 seeds after it, and on every run of the
bench. The sign-off command ran the bench and mutants checks of the bank and
the tracker on the bench before the change
(``signoff run signoff/LEVEL.toml --only bench,mutants``), and the gatesim
check of the bank on the bench after it.

1 Workload Seeds
================

1.1 Cause
---------

The workload fills a pool of about 60 blocks in each tracker array before
it retires, and then fetches and retires two blocks in every cycle of its
3,000-cycle window. A flush squashes the blocks of its thread that are
younger than the flushed branch, between 5 and 17 blocks. Fetch cannot
replace them at full rate, so every flush shrinks the pool for the rest of
the window. Once an array holds fewer blocks than the retirement age needs
(16 cycles and the recording latency), a cycle passes without a retirable
pair. Seeds 8 and 16 send six and nine flushes, and their pools fall to 15
and 14 blocks near the end of the window.

The following lines come from a scratch copy of the bench that printed every
flush and every cycle without a pair (seed 8).

::

    flush edge 3634 thread 1 block 75 inflight 24/22 younger 7/8
    no pair edge 3647 first 120 second -1 inflight 15/14
    BENCH ERROR 3987840: retirement cycles with two retirements: seen bb6, expected bb8
    BENCH ERROR 4761817: updates per cycle 3.997 below 4.0

1.2 Fix
-------

The traffic generator now counts, before it sends a flush, the blocks that
the flush leaves in each array. It skips the flush when either array would
keep fewer than ``flush_floor`` blocks. The workload sets the floor to the
retirement age plus 8 (24 blocks), and every other test leaves it at 0,
which turns the guard off. The designated seed never reaches the floor, so
its random stream and its figures are unchanged.

The workload's window is now set by ``+cycles=N`` (default 3000), and the
minimum count of checked cycles follows it.

1.3 Results
-----------

The figures of the workload run before and after the change are listed
below.

=====================  ============  ============  ============  ============
Figure                 Seed 1 before Seed 1 after  Seed 8 before Seed 8 after
=====================  ============  ============  ============  ============
lookups_per_cycle      4.000         4.000         4.000         4.000
updates_per_cycle      4.000         4.000         3.997         4.000
steady_start_ns        766.5         766.5         765.4         765.4
steady_end_ns          3982.5        3982.5        3981.4        3981.4
cycles                 5468          5468          5458          5458
verdict                PASS          PASS          FAIL          PASS
=====================  ============  ============  ============  ============

Seed 16 behaves as seed 8 (3.997 before, 4.000 after). Before the change 9
of 48 seeds failed the stimulus check (seeds 8, 16, 21, 25, 30, 32, 42, 43
and 46). After it the sweep passes on seeds 1 to 16::

    seed 8    BENCH PASS     dropped per bank 0 0 0 0
    seed 16   BENCH PASS     dropped per bank 0 0 0 0

The sweep is ``make sim-seeds`` (16 seeds, four at a time, the whole
window). A shorter window would hide the fault, because the pool wears down
only in the last few hundred cycles. ``make sim-seeds-bad`` builds the bench
with a model whose default vote table is high for vote value 0, and must
fail on every seed.

1.4 Write Buffer Drops
----------------------

The four drops in one bank were not reproduced. The workload dropped no
update in any bank on seeds 1 to 48 with the bench before the change, and
on seeds 1 to 16 after it. The runs of records 06 and 07 that dropped
updates used smaller buffers or the RTL before record 06. The case stays
open.

2 Crossing Check
================

The crossing constraints of every level set a maximum delay of one clk
period between clk and ring_clk and no hold check, because the held words of
bce_cfg_xfer are unchanged at the two edges of the receiving clock before
the edge that captures them. The testbench's make rules bind a checker to
every RTL copy of bce_cfg_xfer (four banks and the tracker, both
directions), from tb/bce_crossing_check.sv. The sign-off bench leaves that
file out, because its design check allows no bench to reach inside the
design (a first version in the bench itself failed it:
``fail bench/inside: ... tb/dunnart_bce_tb.sv:3474 bind bce_cfg_xfer``), so
the check runs in make sim-verilator, sim-seeds and CI, not in the sign-off
command's bench, gatesim or mutants checks. It
samples the held word at each edge of the receiving clock and reports an
error when a capture takes a word that differs from either of the two
samples before it.

The rule does not hold at a core reset. The reset clears status_held at a
clk edge without a handshake, and the ring can capture the word within two
of its own edges. The core reset run shows this 16 times. A status read
whose capture falls there can return a mix of the last snapshot and the
cleared values, bit by bit, and the capturing register can go metastable.
The checker prints such a capture as a note and not as an error, so that
the bench checks every transfer, and the strict check, with no allowance at
the core reset, stays as a listed miss: make sim-crossing-strict fails on
the core reset run. The interface document (section 6.2) and the README
list the case as open. The RTL was not changed for it, because it is frozen
and the case touches only status reads during a core reset.

The checker judges only after both resets have acted. While it stood in
the bench, a first version judged from time zero, and the gatesim check of
the bank failed all 22 items on it, because the gate-level runs start the
tracker's RTL copy from random states::

    fail synth/test=workload: fails from seed3: %Error: dunnart_bce_tb.sv:3420: Assertion failed in
        dunnart_bce_tb.dut.u_tracker.u_ring.u_xfer.u_crossing_check: ... cfg_held 276dc3b38c captured at 536

With the reset condition that check passed (22 of 22). The checker has
since left the sign-off bench, as said above.

``make sim-crossing-bad`` builds the bench with a copy of bce_cfg_xfer whose
core side captures without the request synchronizer, and must find reports
from all five copies in the ring run::

    Assertion failed in dunnart_bce_tb.dut.u_bank0.u_cfg_xfer.u_crossing_check: ...
        cfg_held 081048e8 captured at 98088, held 00000000 and 00000000 at the two clk edges before

The four-state simulator ran the core reset run with the checker bound. It
passed, with 11 notes of captures after the reset's clear.

3 Mutant Survivors
==================

The survivors of both levels are listed below with the test that now
catches each. Every new check was run on a scratch copy of the RTL with the
mutant applied.

=======  =======  ===============================================  ===========================
Level    Number   Change                                           Caught by
=======  =======  ===============================================  ===========================
bank     14       ack_reg held at 1 while nothing is captured      ring, status age
bank     92       WB_IDLE bit 0 inverted when an entry loads its    not caught
                  idle count
bank     94       cfg_held loaded while the handshake waits        not caught, free
bank     99       request toggled in every ring cycle              ring, status age
tracker  11       ring_done held at 1                              ring, status age
tracker  23       a squashed branch stays live at one block id     rules, reuse and squash sweep
tracker  101      status_held loaded while nothing is captured     ring, status age
=======  =======  ===============================================  ===========================

The status age test reads a status register back to back over the ring
while a lookup of thread 1 loses bank 0's array 0 and answers low, which
counts in LOOKUPS_LOST of bank 0 and in LOWCONF_T1 of the tracker. A read
that passes its node no more than three ring cycles after the event must
show the count before it, because the snapshot passes two synchronizers and
the ring's capture register. A read ten ring cycles or more after the event
must show the count after it. Mutants 14, 99, 11 and 101 give the ring a
snapshot that is newer than this rule allows.

Mutant 94 loads the held word in every ring cycle of the wait and keeps it
at the edge that toggles the request, so the held word is the ring register
of one ring cycle earlier. A write made one ring cycle before that edge then
reaches the core one handshake round (three ring cycles) later, at most
about 43 ns after the write against 33 ns. The interface document leaves the
edge free within about 6 ring cycles, so this survivor changes nothing that
it fixes. In a ring reset the mutant copies the reset values into the held
word, but the capture that the reset starts takes the word of the first
reset edge, which still holds the old configuration. The model now lets the
core take the reset values only from the first running ring edge after a
ring reset, as the interface document states, and mutant 94 passes that
check too.

Mutant 23 keeps branch 0 of one block id live through a squash from slot 0
when the same id is recorded again at the squash's edge, because the
block's own squash then gives way to the new record and only the flush kill
ends the branch. The rules run now ends with a sweep over all 128 block ids
that reaches that edge: thread t records a block, thread t+1 looks up the
same id before it retires (rule 5 broken), and thread t squashes it from
slot 0 six cycles after that lookup (rule 3 broken), with every branch low
and the thread thresholds at 1, so that a branch left live shows in
fe_throttle at once. On scratch copies with the mutant at ids 0, 37 and 126
the rules run failed (throttle 4 where the model expects 0, at id 37); the
unmodified RTL passes all eleven runs with the workload's figures unchanged.
In this case the model ends the new block invalid and the RTL keeps it
valid with both branches dead. The ports show the same, and the interface
document (section 5.7) does not fix the block's state; the two would differ
only if a later flush of thread t+1 named that block.

Mutant 92 changes the idle count of a write buffer entry by one cycle. The
interface document fixes that a lookup sees every earlier update wherever
the counter is held, so the writeback time shows only in the count of free
entries, and from there only in UPDATES_DROPPED when the buffer is full at
that cycle. Forced writeback starts below eight free entries, so a full
buffer needs a burst of more than four allocations a cycle into one array,
and no test yet times such a burst to the cycle of an idle writeback. A
second way to see it is a later update of the same word, which hits the
entry or needs a new fill depending on whether the entry was written back;
with the array's read port kept busy, the fill turns urgent after 4 cycles
and one lookup is lost (LOOKUPS_LOST_TO_FILL). A test that measures the
delay at which that loss first appears at WB_IDLE = 2 and at 3, and requires
the two to differ by exactly 1, would catch the mutant without fixing a
cycle that the interface leaves free. It was not built, and survivor 92
stays open.

4 Run Times
===========

The sign-off command's bench check of the bank passed all 15 items on the
new bench, with the figures of the designated seed unchanged::

    PASS  bench        15 of 15 items passed, 141 s
    figures: bench_lookups_per_cycle=4 bench_updates_per_cycle=4 bench_steady_start_ns=766.5 bench_steady_end_ns=3982.5 bench_cycles=5468

The run times of that check are listed below, before and after the change.

===============  ========  ========
Run              Before    After
===============  ========  ========
workload         0.7 s     0.7 s
random, seed 1   1.5 s     1.5 s
core_reset       1.6 s     1.3 s
ring_reset       0.7 s     0.7 s
flush            3.7 s     3.1 s
train            1.4 s     1.4 s
retire           0.6 s     0.6 s
priority         0.8 s     0.7 s
ring             2.4 s     6.3 s
conflict         2.6 s     2.6 s
rules            0.7 s     0.7 s
total            16.8 s    19.5 s
===============  ========  ========

The make rules build the bench at -O0, because one generated file takes
about 19 minutes to compile at -O1. The runs are then about ten times
slower (184 s for all eleven). ``make sim-seeds`` took 54 s with two runs
at a time after a build of about 2 minutes, so four at a time fit the CI
budget of about 2 minutes only once the bench is built.

5 Not Checked
=============

The crossing checker sees only the copies of bce_cfg_xfer that are
simulated as RTL. The mutants check of the bank flattens the bank, so the
checker does not see the bank's four copies there, and the status age test
carries the bank's handshake survivors alone. Mutant 14 failed one of the 16
status age trials in the ring run, which is a narrow margin. No whole
mutants run of either level has measured the new bench, and the four-state
simulator ran only the core reset run. Survivor 92 has no test yet.
