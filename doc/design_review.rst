=========================
Dunnart-BCE Design Review
=========================

1 Findings
==========

The plan of Dunnart-BCE was reviewed against its requirements before design
work began. Each finding is a fault shown by working a concrete case through
the plan, and the plan was fixed for every one of them. The findings are
listed in the table below with their severity, the fix and the test or run
that covers them. A test named test=NAME is a run of the top-level testbench.

+-------+--------------------------------------+----------+----------------------------------+--------------------------+
| Id    | Failing case                         | Severity | Fix                              | Covered by               |
+=======+======================================+==========+==================================+==========================+
| DR-01 | A lookup of thread 2 presented six   | high     | A flush epoch per thread tags    | test=flush (a flush at   |
|       | cycles before a flush of thread 2 is |          | every lookup at the input        | each of the ten cycles   |
|       | still in the pipeline when the       |          | register, and the tracker        | after a lookup of its    |
|       | squash happens, and is recorded      |          | records only a matching epoch. R | thread), mutants         |
|       | after it. Its low branch is never    |          | covers the time until the epoch  |                          |
|       | resolved, the count of thread 2      |          | changes at the input. The        |                          |
|       | leaks, and after a few flushes the   |          | pipeline kill is removed.        |                          |
|       | thread stays throttled.              |          |                                  |                          |
+-------+--------------------------------------+----------+----------------------------------+--------------------------+
| DR-02 | Slot 0 of block 40 mispredicts while | high     | A flush also removes the later   | test=flush               |
|       | slot 1 was answered low. Only        |          | slot of its own block.           |                          |
|       | younger blocks are squashed, so slot |          | Retirement trains live branches  |                          |
|       | 1 stays live, keeps its count and is |          | only.                            |                          |
|       | trained at retirement from the wrong |          |                                  |                          |
|       | path.                                |          |                                  |                          |
+-------+--------------------------------------+----------+----------------------------------+--------------------------+
| DR-03 | A mispredicted resolution of block   | high     | A mispredicted bit per branch in | test=train, every update |
|       | 20 slot 0 is not kept, so at         |          | flip-flops, set by a             | compared with the model  |
|       | retirement the tracker cannot choose |          | mispredicted resolution or by a  |                          |
|       | reset over increment.                |          | flush.                           |                          |
+-------+--------------------------------------+----------+----------------------------------+--------------------------+
| DR-04 | A flush of thread 1 at block 41 must | high     | Thread and allocation sequence   | test=flush, four threads |
|       | squash blocks 44 and 45 of thread 1  |          | number per block in flip-flops.  | interleaved              |
|       | and keep blocks 42 and 43 of thread  |          | The squash selects by thread and |                          |
|       | 0, but no thread or age was held per |          | age.                             |                          |
|       | block.                               |          |                                  |                          |
+-------+--------------------------------------+----------+----------------------------------+--------------------------+
| DR-05 | Two retirements per cycle use both   | high     | Checkpoints in flip-flops, so a  | test=retire,             |
|       | payload read ports. A flush that     |          | flush reads no array. The two    | test=workload (two       |
|       | reads its checkpoint, or two         |          | retirements of a cycle must      | retirements per cycle    |
|       | retirements on one array, then make  |          | differ in id bit 0, with a       | with flushes), and the   |
|       | the retire queue grow without bound. |          | retire queue and a stated        | directed retire_queue    |
|       | A per-thread parity rule could not   |          | outcome when they do not.        | (make sim-bank-ring)     |
|       | be kept by fetch.                    |          |                                  |                          |
+-------+--------------------------------------+----------+----------------------------------+--------------------------+
| DR-06 | The top ring node leaves reset at    | high     | The same reset pipeline depth to | test=core_reset,         |
|       | ring edge r and the partition nodes  |          | every node and to the top in     | test=ring_reset          |
|       | at r+2. A write sent at r loses its  |          | each domain. The first accepted  |                          |
|       | command word, and its data word is   |          | cycle after each reset is        |                          |
|       | decoded as a command.                |          | specified.                       |                          |
+-------+--------------------------------------+----------+----------------------------------+--------------------------+
| DR-07 | The north strip at the cut between   | high     | The tracker moves to the centre, | Global route of the top  |
|       | u_bank2 and u_bank3 needed about 350 |          | so the payload bus is local and  | with overflow per strip, |
|       | horizontal nets against 364 M4 and   |          | the fan-out runs both ways. A    | and the floorplan check  |
|       | M6 tracks in 10 um, and M7, the      |          | south strip carries the back-end | of strip and channel     |
|       | top's only layer over the banks,     |          | bus and the ring return. The     | widths                   |
|       | runs north-south.                    |          | banks keep M6.                   |                          |
+-------+--------------------------------------+----------+----------------------------------+--------------------------+
| DR-08 | A WCB entry allocated at cycle c     | medium   | Entry states FILLING, VALID and  | test=train, one row      |
|       | waits for its fill. A lookup of that |          | WRITEBACK. Held per-counter      | through fill, merge,     |
|       | row at c+1 reads a word not yet      |          | updates are applied to the fill  | eviction and refill      |
|       | filled, a second update merges into  |          | word, a lookup of a filling row  |                          |
|       | it, and an evicted word is invisible |          | shares the fill read, and a word |                          |
|       | while its write is pending.          |          | in writeback stays visible.      |                          |
+-------+--------------------------------------+----------+----------------------------------+--------------------------+
| DR-09 | rn_icount registered at the block    | medium   | The rn\_ ports feed the          | test=priority (order one |
|       | edge and again in the tracker, and   |          | tracker's count registers, and   | cycle after its counts), |
|       | fe_prio_order registered again at    |          | fe_prio_order and fe_throttle    | placed timing of those   |
|       | the edge, gave two to three cycles   |          | come straight from its output    | ports                    |
|       | from counts to output instead of     |          | registers.                       |                          |
|       | one.                                 |          |                                  |                          |
+-------+--------------------------------------+----------+----------------------------------+--------------------------+
| DR-10 | Bucketing by the number of           | medium   | The bucket is icount shifted     | test=priority, the       |
|       | significant bits puts threads with 3 |          | right by PRIO_SHIFT, a ring      | example of Figure 3.1 of |
|       | and 4 instructions in flight in      |          | register with reset value 3.     | the reference and tie    |
|       | different groups, where a            |          |                                  | rotation                 |
|       | granularity of 8 puts them in one.   |          |                                  |                          |
+-------+--------------------------------------+----------+----------------------------------+--------------------------+
| DR-11 | Thread 1 looks up blocks 20 and 21   | medium   | The checkpoint of a block        | test=flush, then lookups |
|       | in one cycle and block 21 slot 0     |          | includes the older branches of   | checked on their indices |
|       | flushes. Both checkpoints held the   |          | its thread in the same cycle.    |                          |
|       | same history, so the repair leaves   |          |                                  |                          |
|       | out the two branches of block 20.    |          |                                  |                          |
+-------+--------------------------------------+----------+----------------------------------+--------------------------+
| DR-12 | In shift mode a 0 shifted through    | medium   | Only the two synchronizers clear | Scan shift simulation    |
|       | the last stage of a reset            |          | asynchronously, and their        | through every chain on   |
|       | synchronizer clears top flip-flops   |          | outputs follow the reset ports   | the routed netlist. Not  |
|       | in the middle of the shift. ASAP7    |          | while scan_mode is 1. All other  | yet run.                 |
|       | has no scan flip-flop with an        |          | logic resets synchronously.      |                          |
|       | asynchronous reset.                  |          |                                  |                          |
+-------+--------------------------------------+----------+----------------------------------+--------------------------+
| DR-13 | The SRAM views give 1.345 pJ per     | medium   | Read and write clocks gated by   | Sign-off power and IR    |
|       | edge on each of two clock pins,      |          | their enables in the wrapper.    | drop checks at each      |
|       | about 5 mW per array ungated, on top |          | The grid is sized for the view's | level. No figures yet.   |
|       | of the 1.6 and 0.9 mW that sign-off  |          | power plus the added figure.     |                          |
|       | adds.                                |          |                                  |                          |
+-------+--------------------------------------+----------+----------------------------------+--------------------------+
| DR-14 | Partitions sized at 54% from         | medium   | Cells are counted as placed, and | Cell count script on the |
|       | synthesis reach 60 to 66% once scan, |          | WCB_ENTRIES is set from the      | placed design, and the   |
|       | clock tree, hold and repair are in,  |          | first placed count. The outline  | utilization check        |
|       | and a WCB_ENTRIES chosen at          |          | comes from the routed area per   |                          |
|       | synthesis lands 6,000 to 9,000 cells |          | cell of a routed trial and is    |                          |
|       | over 109,000 as placed.              |          | frozen at RTL freeze.            |                          |
+-------+--------------------------------------+----------+----------------------------------+--------------------------+
| DR-15 | Block A of thread 0 waits on a miss  | high     | A flush sets its thread's        | test=flush (a block kept |
|       | while its thread fetches, flushes    |          | allocation counter back to just  | live through 70 rounds   |
|       | and refetches younger blocks 70      |          | after the last block it keeps,   | of refetch and flush,    |
|       | times. The thread's counter runs     |          | so a thread's live blocks always | then a flush at a new    |
|       | 140 numbers past A, so a flush at a  |          | hold consecutive numbers and the | block)                   |
|       | new block sees A as younger and      |          | 8-bit compare is exact however   |                          |
|       | squashes it. Its low branches leave  |          | long a block waits.              |                          |
|       | the count and it is never trained.   |          |                                  |                          |
+-------+--------------------------------------+----------+----------------------------------+--------------------------+
| DR-16 | An exception before the first branch | high     | be_flush_kind adds two squash    | test=flush (squash from  |
|       | of block 20 cannot be sent, because  |          | kinds that mark no branch: from  | slot 0 and slot 1, and   |
|       | every flush names a branch and marks |          | a named branch on, and after a   | after a block, with the  |
|       | it mispredicted. Five low branches   |          | named block. Each repairs the    | throttle released and    |
|       | in blocks 20 to 23 then stay live,   |          | history to the squash point.     | the history checked)     |
|       | and with a threshold of 4 the thread |          |                                  |                          |
|       | stays throttled.                     |          |                                  |                          |
+-------+--------------------------------------+----------+----------------------------------+--------------------------+
| DR-17 | Two configuration writes to u_bank0  | medium   | None needed. The handshake of    | test=ring (two writes    |
|       | 20 ns apart, the second while the    |          | each node sends its registers    | 20 ns apart to one       |
|       | first is still crossing to clk. A    |          | again as soon as the previous    | bank), test=core_reset   |
|       | handshake started only by a write    |          | transfer is acknowledged, so a   | (writes during the copy) |
|       | would leave the bank on the first    |          | write made during a transfer     |                          |
|       | value.                               |          | goes with the next one.          |                          |
+-------+--------------------------------------+----------+----------------------------------+--------------------------+

DR-15 to DR-17 come from a second reading of the plan, made after the first
layout of every level. No requirement was eased. Ending the banks at M5, to give M6 to the top, was
also proposed for DR-07. It was not taken, because the banks are specified up
to M6, and the floorplan fixes DR-07 instead.

2 Area Recovery Findings
========================

The plan of the area recovery, which follows release 1.1, was reviewed in
one round against the requirements and the design of release 1.1. The
findings are listed in the table below with their severity, the fix and the
test or run that covers them.

+-------+--------------------------------------+----------+----------------------------------+--------------------------+
| Id    | Failing case                         | Severity | Fix                              | Covered by               |
+=======+======================================+==========+==================================+==========================+
| AR-01 | An update misses in bank 1 and its   | high     | The per-lane write with its own  | make lockstep (every     |
|       | row is read in the allocation cycle. |          | fill add was dropped. Every      | bench run, seeds 1 to    |
|       | One cycle later the fill word        |          | per-counter change keeps the     | 32; Runs, run 19), the   |
|       | (counter 5 at 7) arrives while a     |          | single apply of held value, fill | bench's buffer tests,    |
|       | write adds 1 to the same counter. A  |          | word and merged operation in one | make lockstep-bad and    |
|       | write lane gives 0 + 1 and a         |          | cycle.                           | lockstep-bad-fill        |
|       | separate fill add gives 7, where 8   |          |                                  |                          |
|       | is right (a reset gives 7 where 0 is |          |                                  |                          |
|       | right).                              |          |                                  |                          |
+-------+--------------------------------------+----------+----------------------------------+--------------------------+
| AR-02 | A mispredicted resolution and a      | high     | An event count only if its       | Specification, section   |
|       | flush both name a low branch at one  |          | estimate is smaller than the     | 12.2; no event count     |
|       | edge. An event count that subtracts  |          | recount. The estimate came out   | built, so no assertion   |
|       | on both wraps to 511, one that       |          | larger (about 5,300 cells        | against a recount is     |
|       | ignores the flush mark stays at 1,   |          | against 4,550), because a flush  | needed                   |
|       | and the thread stays throttled.      |          | can squash 254 branches at once, |                          |
|       |                                      |          | so the recount stays.            |                          |
+-------+--------------------------------------+----------+----------------------------------+--------------------------+
| AR-03 | Four updates miss in one array at    | high     | WCB_ENTRIES stays at 16, and     | Locked bench (sixteen    |
|       | one edge. One fill reads per cycle   |          | residency and the allocation,    | allocations, urgent      |
|       | and a waiting fill turns urgent      |          | fill and writeback order stay as | fill, and the flood at   |
|       | after four cycles, so the last entry |          | in release 1.1 with the release  | 21 applied, 11 dropped,  |
|       | is valid at U+4 at the earliest.     |          | 1.3 repairs. Release 1.3 forces  | passes), make            |
|       |                                      |          | writeback once more than 4       | lockstep against         |
|       |                                      |          | entries are in use (Dunnart-BCE  | release 1.1 with the     |
|       |                                      |          | Specification, section 5.4).     | release 1.3 repairs      |
+-------+--------------------------------------+----------+----------------------------------+--------------------------+
| AR-04 | With WCB_ENTRIES at 14 the locked    | high     | WCB_ENTRIES stays at 16. Release | Sign-off bench at every  |
|       | tests of sixteen allocations and of  |          | 1.3 forces writeback once more   | level, lock check, make  |
|       | the flood fail, and listing them     |          | than 4 entries are in use        | lockstep against         |
|       | would park a regression beside them. |          | (Dunnart-BCE Specification,      | release 1.1 with the     |
|       |                                      |          | section 5.4), so each buffer     | release 1.3 repairs      |
|       |                                      |          | flood applies 21 updates and     |                          |
|       |                                      |          | drops 11, as the locked bench    |                          |
|       |                                      |          | expects.                         |                          |
+-------+--------------------------------------+----------+----------------------------------+--------------------------+
| AR-05 | A write lane needs a 256-to-1 read   | high     | Every change was estimated with  | Specification, sections  |
|       | of its counter and a per-array fill  |          | the reads and selects it adds    | 12.1 and 12.2; Runs,     |
|       | add a 16-to-1 select of the          |          | before its RTL was written, and  | runs 20, 21 and 23       |
|       | completing word, about 7,700 cells   |          | kept only where trial synthesis  |                          |
|       | against 5,000 to 6,000 removed.      |          | confirmed it. Register clock     |                          |
|       |                                      |          | gates and the placement's        |                          |
|       |                                      |          | repairs were added as attempts.  |                          |
+-------+--------------------------------------+----------+----------------------------------+--------------------------+

No requirement was eased. The recovery kept 16 WCB entries and their order.
Release 1.3 starts forced writeback earlier, and the locked testbench
expects the buffer-flood figures that this start gives.

3 Coverage Status
=================

The runs that cover the findings are listed below with their present state.
The testbench, coverage and mutant runs, the reset simulation and the
floorplan check of the placed bank are made in CI on every landing, and the
other runs outside it. Every test keeps the name given in the findings. The
layout figures are from the release 1.3 build (Runs, run 27), and the
sign-off runs' states from release 1.3's sign-off (Runs, run 28).

=======================================  ===================  ====================================
Run                                      Findings             State
=======================================  ===================  ====================================
Testbench runs (test=NAME)               DR-01 to DR-06,      every run passes in both simulators
                                         DR-08 to DR-11,      and in the netlist simulations
                                         DR-15 to DR-17       (Runs, run 28)
Lock-step comparison with release 1.1    AR-01, AR-03, AR-04  release 1.1 with the release 1.3
                                                              repairs applied, every bench run and
                                                              seeds 1 to 32 in 54 runs, no
                                                              difference (Runs, run 27)
Line and branch coverage                 testbench            100% of lines and branches at all
                                                              three levels (Runs, run 28)
Mutants at every level                   testbench            passed at every level, 29, 30 and 27
                                                              of 30 killed (Runs, run 28)
Floorplan check of strips and channels   DR-07                passes (strips 11.88 um, channels
                                                              2.16 um)
Global route of the top, per strip       DR-07                overflow of 0 to 3 tracks in the
                                                              north strip after the tracker's
                                                              pins were spread (Runs, run 02)
Utilization of the routed partitions     DR-14                53.93% and 51.48% (own check)
Cells as placed                          DR-14, AR-05         171,057, 3.9% over the plan of
                                                              164,600 derived from the design
                                                              and within its 5% (own check). The
                                                              estimate of 109,000 is missed
Placed timing of rn\_ and fe\_ ports     DR-09                setup met in all routed runs of the
                                                              top
Scan shift simulation of every chain     DR-12                22 chains of the routed top and
                                                              every partition's chains pass
                                                              (Runs, run 27)
Sign-off power and IR drop               DR-13                every level within its share (Runs,
                                                              run 26)
=======================================  ===================  ====================================

The cell count stands above the estimate of 109,000 cells with WCB_ENTRIES at
16, which the area recovery kept (AR-03, AR-04). The plan was derived again
from the design as built, by level and unit (Dunnart-BCE Specification,
sections 2.3 to 2.5), and the estimate stays listed as missed.
