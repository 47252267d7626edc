===================================================================
Run 19: Workload Seeds 1 to 32 and Lock-Step with Release 1.1's RTL
===================================================================

The area recovery of release 1.2 must leave the value of every output port
unchanged in every cycle. This run swept the workload over seeds 1 to 32 on
the present RTL, which is release 1.1's (commit 67790aa), and added a
lock-step comparison that runs release 1.1's RTL and the working tree's RTL
side by side under the testbench. The comparison's rules are in commits
b6fa6c9 and 0637737, its wrapper and bad case in d7efeb8. The RTL was not
changed, so the comparison here sets release 1.1 against itself, and only
its bad case shows that it can fail.

1 Workload Seeds
================

Run 14 found 9 of 48 seeds failing the bench's stimulus check, seeds 21, 25,
30 and 32 among them. Their flushes wore the pool of recorded blocks down
until a cycle passed without two retirable blocks, and updates per cycle
fell below 4.0. The traffic generator has since skipped any flush that would
leave fewer than 24 blocks in either tracker array, and seeds 21 to 32 had
not been run since.

``make sim-seeds SEEDS="1 2 ... 32"`` ran the workload on every seed for the
full window of 3,000 cycles, in the two-state simulator at -O0, four seeds
at a time. Every seed passed, the four former failures included, so no seed
fails the stimulus check now and none is listed with a cause. The sweep's
figures and both verdicts of each seed are listed below. The lock-step
column is from ``make lockstep`` (section 2), whose default build draws its
own random stream from each seed, and from the same comparison built in the
two-state simulator of the sweep, which drives the sweep's own stimulus.
Both gave BENCH PASS and zero differences on every seed.

====  ======  =============  =============  ================  ==========  ==============
Seed  Cycles  Lookups/cycle  Updates/cycle  Dropped per bank  Sweep       Lock-step
====  ======  =============  =============  ================  ==========  ==============
1     5468    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
2     5470    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
3     5460    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
4     5478    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
5     5459    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
6     5458    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
7     5467    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
8     5458    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
9     5472    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
10    5467    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
11    5479    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
12    5458    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
13    5483    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
14    5480    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
15    5459    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
16    5458    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
17    5473    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
18    5463    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
19    5473    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
20    5472    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
21    5471    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
22    5469    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
23    5481    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
24    5459    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
25    5459    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
26    5464    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
27    5470    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
28    5476    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
29    5473    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
30    5460    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
31    5461    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
32    5458    4.000          4.000          0 0 0 0           BENCH PASS  PASS, 0 diff.
====  ======  =============  =============  ================  ==========  ==============

2 Lock-Step Comparison
======================

2.1 Build
---------

Release 1.1's RTL and models are taken from commit 67790aa with
``git archive``, and the rule stops with a message when the clone lacks that
commit. ``scripts/prefix_modules.py`` writes a copy of each set with every
module name prefixed (``release_`` and ``new_``), and fails on a name that
would clash. ``tests/lockstep_dunnart_bce.sv`` is a module named
dunnart_bce with the ports of the design. It drives both copies from the
same inputs and passes the new copy's outputs to the testbench, so the
locked bench, model and traffic generator run unchanged. The kit's
clock-gate cell model serves both copies.

Every output port (fe_conf_valid, fe_conf_high, fe_prio_order, fe_throttle,
fe_ready, ring_out and scan_out) is compared at each rising edge of clk and
of ring_clk, where the outputs have settled since the bench drives on
falling edges. A difference that appears at any other time is confirmed one
picosecond later and reported too, so a difference that lasts from one
falling edge to the next rising edge cannot hide. The comparison is
four-state (``!==``). A two-state run stops at the first edge with a
difference, with one line a port and an ``$error``; a four-state run goes
on, and its last line is then ``BENCH FAIL lockstep: N differences``.

The crossing check binds to the new copy's handshakes, through a copy of
its file in which the same script renames the module it binds to. Release
1.1's handshakes are left unchecked, because its own bench runs checked
them.

2.2 Results
-----------

``make lockstep`` runs the 11 bench runs and workload seeds 1 to 32 in two
states, and the 11 bench runs again in four states, four at a time. Every
run ended BENCH PASS with zero differences::

    two-state   conflict         exit 0    BENCH PASS       lockstep: 70097 clk and 7514 ring_clk edges compared, 0 differences
    two-state   workload_21      exit 0    BENCH PASS       lockstep: 5460 clk and 585 ring_clk edges compared, 0 differences
    lockstep, two-state: 43 runs, 0 failed
    four-state  ring             exit 0    BENCH PASS       lockstep: 57000 clk and 6110 ring_clk edges compared, 0 differences
    lockstep, four-state: 11 runs, 0 failed

The same rules built in the two-state simulator of the sign-off bench
(``LOCKSTEP_COMPILE='$(VERILATOR_BUILD)'``) gave the same verdicts on all 54
runs, and the seeds then drove the stimulus of the sweep in section 1 (seed
21, ring phase 5.864 ns and 5471 cycles in both).

``make lockstep-bad`` builds the new copy with one AND of the bank arbiter
turned into OR (``tests/cases/lockstep/arbiter_lead_or.sed``), so that every
lookup wins its bank conflict. The rule requires the run to fail and a
reported difference of fe_conf_high. It failed at the first lookup that
should have lost::

    two-state   workload         exit 1    Aborting...      lockstep: fe_conf_high[3:0] differs at 716.633 ns (change): release 1.1 2, new a

A scratch copy of the new RTL without the reset of the bank's clear state
(the reset check's bad case) showed the four-state comparison at work. The
new copy's fe_ready was unknown where release 1.1's was low::

    lockstep: fe_ready[0:0] differs at 104.521 ns (change): release 1.1 0, new X

2.3 Run Times
-------------

The wall times of the targets are listed below, each from an empty build
folder of its own.

=====================================  =========  =====================================
Target                                 Time       Contents
=====================================  =========  =====================================
``lockstep``                           2 min 56   build 25 s, 43 two-state runs, 11 four-state runs
``lockstep-short``                     47 s       build, 8 two-state runs, 2 four-state runs
``lockstep-bad``                       20 s       build, workload run to its first difference
``lockstep``, two-state sweep build    8 min 40   build 2 min 32, same runs
``sim-seeds``, 32 seeds                60 s       bench already built (build about 2 min 20)
=====================================  =========  =====================================

The short set is the workload, core_reset, ring_reset, random with seed 1
and workload seeds 2 to 5 at 1,500 cycles in two states, with the workload
and core_reset in four states.

3 Not Checked
=============

The comparison sees only the output ports, under the bench's stimulus. A
change whose effect stays inside the design for the length of every run (a
status counter that no run reads over the ring, a table entry that no
lookup reaches) is not seen. scan_en and scan_in stay low in every run, so
shift mode is not compared, and the RTL ties scan_out low in both copies.
The four-state runs cover the 11 bench runs, not the 32 seeds, and the
two-state runs start both copies from the same initial values, so an
unknown that only a seed's traffic would expose is missed. The simulation
has no delays, so a glitch on a gated clock shows only through the
registers it clocks. The four-state catch of an unknown was seen on a
scratch copy only, and no committed case covers it. Both copies read the
same clock-gate cell model.

The default build's random stream differs from that of the sweep, so its
seeds 1 to 32 are other stimulus. The two builds' front ends also differ
where an index is wider than its range: the default build does not cut it,
at seven lines of the tracker and two of the model, and gave the same
verdicts. The workload run without a seed repeats seed 1.
