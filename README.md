# Dunnart-BCE

Dunnart-BCE is the branch-confidence estimator and fetch throttle of one SMT
core. Every cycle it answers four confidence lookups from the branch predictor
seven cycles after they are presented, trains a table of 32,768 four-bit
resetting counters with up to four updates at retirement, and gives fetch a
two-level thread priority order and a per-thread throttle. It is built in
ASAP7 at 933.3 MHz (1071.4 ps) at SS, 0.63 V and 100 C, as a top level with
two hardened partitions: the counter bank (`bce_bank`, placed four times) and
the tracker (`bce_tracker`), with 18 register-file macros in all. It comes in
two revisions: the A-stepping, and the B-stepping, which is the A-stepping's
routed layout re-closed by an ECO to a hold uncertainty of 10 ps and a
maximum transition of 150 ps.

![Routed top level](doc/layout/dunnart_bce.png)

The picture shows the routed top level, with its north and south strips and,
between them, from west to east, `u_bank0`, `u_bank1`, `u_tracker`, `u_bank2`
and `u_bank3` (`make pictures`, from the A-stepping layout of run 27, built
from the layout inputs of commit af9c1c4).

## Status

Release 1.3 (`doc/release.rst`) repairs three faults of release 1.2's RTL
(an urgent fill's grant, dropped training updates under sustained uniform
traffic, and a record at the edge of a squash from slot 0), moves the
back-end pins to the east edge and times the register files' setup and hold
with their 10% derate. Its layouts were built from commit af9c1c4 (run 27).

Release 1.3 is signed off at commit 777a60f (run 28,
`runs/28_release_1_3_signoff.rst`). One `make -j3 layouts` and one `make -j3
signoff` from a clean clone with `build/` empty gave SIGNOFF PASS as a
release at all six configurations, with the lock check comparing the
project with the lock. The own checks of both revisions passed, and the
hand-off views of both revisions were written. The rebuilt layouts have run
27's GDS hashes, so run 27's figures and `runs/signoff.csv` stand. The
release made again at commit cb63402, with the two new directed bank runs,
also gave SIGNOFF PASS at all six configurations (run 28).

| Level | Estimate | Release 1.2 | Release 1.3 | Change |
|---|---|---|---|---|
| Bank, each of four | 20,000 | 30,274 | 31,762 | +4.9% |
| Tracker | 19,000 | 33,385 | 34,078 | +2.1% |
| Top | 10,000 | 9,990 | 9,931 | -0.6% |
| Total | about 109,000 | 164,471 | 171,057 | +4.0% |

The bank's synthesized netlist grew by 429 cells (26,630 to 27,059) with
the repairs, 120 of them in the age order, and the partitions' layouts add
1,527 and 1,007 setup repair buffers on the paths into the register files,
whose checks now take the derate. Release 1.3 keeps the outlines frozen at
commit 32786c9. The open items are listed below the tables.

Since release 1.3 the RTL, constraints and flow are unchanged. The directed
retire queue run was added, Dunnart-BCE Interface, section 5.3, now gives
the update pair of a retirement served from the retire queue, and the
testbench's reference model, as locked, follows it. The eleven bench runs
pass with it on the unchanged RTL (`make sim-verilator` at commit 218210a).
No release has run with either change.

## Results

The tables hold the requirements' targets against release 1.3. The layout
figures are run 27's (`make -j3 signoff` at commit af9c1c4 from a clean
clone into an empty build folder), which run 28 at commit 777a60f rebuilt
bit for bit; the bench, coverage, mutants and verdicts are run 28's. The sign-off figures are the
release runs'; the own checks' figures come from the same build, the A
own checks' from their second run after the bank scan case was mended
(commit 5e56460). Figures on paths through the register files, and the
power and IR drop, rest on the macros' typical-only views and are
estimates. Release 1.2's figures are in parentheses (run 26).

A-stepping, at 5 ps hold uncertainty and 200 ps maximum transition:

| Target | Required | Bank | Tracker | Top | Status |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps | slack >= 0 at 1071.4 ps | +41.4 ps (+24.0) | +39.6 ps (+31.2) | +125.9 ps (+141.4), partitions by their views | met |
| Hold at SS and FF, 5 ps | slack >= 0, and 5 ps kept for the B-stepping | +15.5 ps (+13.1) | +10.3 ps (+13.8) | +14.1 ps (+13.1) | met |
| Register-file setup and hold | 55 ps (50 ps derated 10%) | timed | timed | | met |
| Flat timing across the hierarchy (own check) | slack >= 0 at SS and FF | | | setup +31.4 ps (+11.9), hold +29.3 ps at SS (+32.3), +13.1 ps at FF (+13.0) | met |
| Flat skew, top to partition registers (own check) | within 50 ps | | | 36.9 ps (25.2), worst partition u_bank2 29.1 ps | met |
| Lookups per cycle | 4.0 | | | 4.000 (bench) | met |
| Training updates per cycle | 4.0, none dropped | | | 4.000; 0 dropped under the sustained uniform workload, 64 seeds of 60,000 cycles (`make sim-sustained`, own check) | met |
| Confidence latency | 7 cycles | | | 7 (checked on every answer) | met |
| Cells as placed, requirements' estimate (no fill, decap, taps or ties) | about 109,000 | 20,000 each | 19,000 | 10,000 | missed: 171,057 (164,471) |
| Cells as placed, plan derived from the design (own check) | 164,600 within 5% | 4 x 31,762 (plan 30,300) | 34,078 (plan 33,400) | 9,931 (plan 10,000) | met, +3.9% |
| SRAMs | 18 | 4 x 4 | 2 | | met |
| Utilization (own check) | bank 54%, tracker 52% | 53.93% | 51.48% | | met |
| Outline, frozen (die area goal) | about 5:1 | 111.888 x 93.150 um | 121.824 x 93.150 um | 578.880 x 116.910 um (4.95:1) | met |
| Pins | back end on the east edge | | | be_ ports on the east edge, south strip | met |
| Strips and channels (own check) | at most 12 um | | | strips 11.61 um to the core edge, channels 2.16 um | met |
| Routing layers | bank M6, tracker M5, top M7 | routing check passed | routing check passed | routing check passed | met |
| Max transition | 200 ps | electrical passed | electrical passed | electrical passed | met |
| Static IR drop (estimate) | 1.0% / 1.0% / 1.5% per rail | 0.105% (0.104%) | 0.203% (0.203%) | 0.667% (0.672%) | met |
| Power at TT, workload (estimate) | | 17.15 mW (17.29) | 13.73 mW (13.93) | 87.08 mW with the partitions (87.88) | recorded |
| SLVT share (own check) | at most 25% of cells | 0.50% | 0.36% | 0% | met (0.44% in all) |
| Hold buffers (own check) | under 10% of cell area | 0.92% | 2.64% | 5.99% | met (1.56% in all) |
| DRC and LVS | no class beyond a stock block's | passed | passed | passed | met |
| Scan shift simulation (own check) | every chain shifts | 4 chains | 4 chains | 22 chains, flat | met |
| Four-state reset simulation (own check) | no control output unknown | | | 7 outputs known after reset | met |
| Lock-step with release 1.1's RTL and the three repairs (own check) | no difference at any output port | | | 54 runs in two and four states, 0 differences | met |
| Sign-off bench | every run passes | passed, gatesim passed | passed, gatesim passed | passed, gatesim passed | met |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | met |
| Mutants killed | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 | 30 of 30, 20 of 20 | 27 of 30, 16 of 20 | met |
| Sign-off verdict (`--release`) | SIGNOFF PASS | PASS | PASS | PASS | signed off (run 28) |

B-stepping, at 10 ps hold uncertainty and 150 ps maximum transition, on the
A layouts after the ECO; every other limit is the A-stepping's:

| Target | Required | Bank | Tracker | Top | Status |
|---|---|---|---|---|---|
| Setup at SS | slack >= 0 | +41.4 ps | +39.6 ps | +125.9 ps | met |
| Hold at SS and FF, 10 ps | slack >= 0 | +10.5 ps (+8.1) | +4.9 ps (+8.8) | +9.1 ps (+8.1) | met |
| Flat timing, B constraints (own check) | slack >= 0 at SS and FF | | | setup +31.5 ps, hold +25.3 ps (SS), +8.3 ps (FF) | met |
| Max transition | 150 ps | electrical passed (worst 127.8 ps at SS) | electrical passed (worst 138.4 ps at SS) | electrical passed | met |
| B-stepping count on the B layouts (own check) | no hold endpoint below 0, no pin above 150 ps | 0, 0 | 0, 0 | 0, 0 | met |
| ECO changes (own check) | at most 4% of instances | 0 of 32,026 | 10 of 34,260 | 0 of 9,951 | met |
| Frozen against the A layout | clock tree, placement, pins, pin order, outline, logic | passed | passed | passed | met |
| Equivalence with the RTL | sign-off equiv, and a proof of each B netlist by the equivalence checker | equiv passed, proved | equiv passed, proved | equiv passed, proved | met |
| Static IR drop, power (estimates) | as A | 0.105%, 17.15 mW | 0.203%, 13.73 mW | 0.667%, 87.08 mW | met |
| Sign-off verdict (`--release`) | SIGNOFF PASS | PASS | PASS | PASS | signed off (run 28) |

## B-Stepping ECO

The ECO stage (`flow/eco.tcl`, `make eco-LEVEL`) reads each level's routed A
layout with the B constraints, repairs transition and capacitance and then
hold, each only where the level misses the rule, with every start cell
locked, and routes the touched nets again. It counts and repairs
transitions against the B limit less 2% (147 ps), because the sign-off
command's extraction once read 150.1 ps on a bank pin that the flow's own
extraction had at 149.7 ps; its closing check holds 150 ps itself. The
table gives its changes in release 1.3 as `make eco-count` counts them
between the A and B DEF files, against 4% of each level's instances (run
27).

| Level | Instances | Budget (4%) | Added | Resized | Vt swapped | Moved | Share |
|---|---|---|---|---|---|---|---|
| bce_bank | 32,026 | 1,281 | 0 | 0 | 0 | 0 | 0% |
| bce_tracker | 34,260 | 1,370 | 6 | 3 | 1 | 0 | 0.03% |
| dunnart_bce | 9,951 | 398 | 0 | 0 | 0 | 0 | 0% |

No level had a hold endpoint below zero at 10 ps before the ECO. The
tracker had 22 pins above 147 ps at SS, which its 10 changes mended; the
bank and the top meet both B rules as routed, so the ECO runs there and
reports no change. One B bank serves all four placements, which the B top's
run judges with the B bank's views.

## Open Items

- Two mutants of the top's release run (run 28) lie inside the bank and
  are now caught only by directed bank runs outside the release:
  `counter_saturation` fails on the saturation of nibble 1 at write-buffer
  entry 8 with sum[0] held at 1, and `writeback_order` on the oldest-entry
  select of entry 12 without its blocking term from entry 3. No release
  has run with these two runs in the extra bench. `counter_saturation`
  reads no count from 5 to 14, and `writeback_order` covers only entries
  allocated in one cycle in array 0.
- The retire queue run (`retire_queue` in `make sim-bank-ring`, commit
  2bd3939) breaks rule 2 so that two waiting retirements of different arrays
  are served in one cycle (33 such cycles) and a full queue drops
  retirements (9 of 204). It reads the outcome back through the trained
  counters at CTR_THRESHOLD 1, LOWCONF_T0 after each round, and
  RETIRES_QUEUED, RETIRES_DROPPED, UPDATES_APPLIED and UPDATES_DROPPED
  (Dunnart-BCE Interface, section 5.5). It fails on a second waiting
  retirement that takes update pair 0 and on a dropped retirement that
  leaves its block valid, each a case in `tests/cases/mutants/`. Its bench
  drives no resolution, so no update resets a counter, and the pair that a
  retirement's updates take is not seen: a lone retirement on position 1
  given pair 0 passes it (listed case). Nor does it check the cycle from
  which a lookup sees a waiting retirement's updates (section 5.2). No other
  test checks the pair that a retirement from the retire queue takes
  (section 5.3): with `port0` and `port1` in `rtl/bce_tracker_retire.v`
  changed to give it pair 0 beside a new retirement on position 0, every
  bench run and seeds 1 to 16 still passed (`make sim-verilator sim-seeds`,
  run by hand at commit 3414537, not kept as a case). The retire queue run's
  checks that the rounds reach at least 12 cycles serving two waiting
  retirements and 2 drops, and that the lookups answer low, have not been
  seen to fail. No release has run with it. The extra bench's eight runs
  take about 50 s on this machine, over the 40 s that the sign-off command
  asks of all runs together.
- The sustained uniform workload dropped no update on 64 seeds of 60,000
  cycles, and the deepest burst left 2 of 16 write-buffer entries FREE
  (Dunnart-BCE Specification, section 5.4). The margin is measured on those
  seeds, not bounded: a longer or more skewed burst can still drop.
- The directed writeback tests (`make sim-bank-ring`) place the entry under
  test at entries 0 to 2, not at the entry its label names, because a
  forced writeback follows once more than four entries are in use. The
  case that inverts the test pin of entry 9's idle-count gate therefore
  survives and is listed; the same case at entry 13 fails. The
  `idle_restart` run checks only that no writeback starts too early after
  a fill, and `lookup_ports` holds rows only in entries 0, 1, 14 and 15.
  The urgent-fill bench checks its cases at one bank, not the form of the
  fault under random traffic at the top.
- Cells as placed are 171,057 against the requirements' estimate of about
  109,000 (57% over). The top meets its 10,000 with 9,931. The bank misses
  its 20,000 with 31,762 and the tracker its 19,000 with 34,078, after
  three attempts each in release 1.2 (runs 20, 21 and 23). What limits the
  bank is the write-combining buffer, most of it the four lookup reads and
  the per-counter update of every entry, and the slew repair of the nets
  that reach all 16 entries. What limits the tracker is the per-block state
  and checkpoints in flip-flops behind 128-way selects, which a flush must
  see in one cycle (section 12.2 of the specification).
- The tracker's 128 clock gates keep its hold buffers at 1,680, because at
  FF the gated flip-flops are clocked about 28 ps before the others, the
  tree being balanced at SS. The B tracker's hold margin at 10 ps is +4.9
  ps in sign-off.
- The reference model takes the ring's configuration at once after a core
  reset alone, where the interface document (section 6.2) gives the reset
  values until the first transfer. No test drives rn_icount in that window
  except the joint reset, where the two agree.
- The equivalence proofs hold scan_en and scan_mode at 0, so the scan
  wiring rests on the scan shift simulation, and the top's proof takes the
  partitions' pins from their RTL. No proof of the new RTL against release
  1.1's reached a verdict, so their sameness at the ports, but for the
  three repairs, rests on the lock-step comparison under the bench's
  stimulus.
- Both B rules are carried by the B SDCs alone, 10 ps of hold uncertainty
  and 150 ps of maximum transition, which the timing and electrical checks
  read. No B configuration can hold the sign-off command to them, because
  the locked limits already set 200 ps, and their clock entries come first
  through the include and bind for every clock and mode
  (`runs/22_bstep_binding_and_hold.rst`). The own B-stepping count on the B
  layouts checks both rules at every endpoint and pin, and passes only at
  zero.
- The four write-buffer drops once seen in one bank fit the burst limit of
  release 1.2's writeback start that the sustained workload shows (run
  27), but that probe was not run again.

## Use

The test command, which CI runs on every landing, is

    make test

It runs, in five groups side by side, the sign-off command's lock, design,
bench, coverage and mutant checks at every level (the goals, which include
the layout's die area, only in the full sign-off), the bank from synthesis
through placement with the floorplan and scan check and its failing case, an
equivalence proof of the placed bank against the RTL with its failing case,
the sign-off command's early checks of every level, a check that every
configuration of both revisions reads, the four-state reset simulation,
every testbench run with the crossing check, the workload on 16 seeds, the
sustained uniform workload on 16 seeds of 60,000 cycles, the urgent-fill and
squash-at-record tests, a short lock-step comparison with release 1.1's RTL
and the three repairs (eight runs in two states and two in four), and the
failing cases of the reset simulation, the layout figures, the seed sweep,
the crossing check (a configuration word captured too early, and a status
word cleared by a core reset), the lock-step comparison (one gate changed,
and the counter update without its fill word), the ECO count, the hand-off
file list, the bench verdict (an error that is not a listed miss) and the
three new tests (release 1.2's RTL). Every bench run must pass with no
error, and `tests/cases/bench/known_misses.txt` lists none. The last line
counts the checks that passed and failed.

The release is built by

    make -j3 signoff

from a clean checkout, with `build/` empty: every level of both revisions to
GDS (the ECO included), the sign-off command on all six configurations as a
release, the own checks of both revisions and the hand-off views. The four
partitions' runs go side by side with the own checks and the hand-off, and
the two tops follow together. Each top's mutants check can hold 7 to 9 GB
a thread, so the tops' thread count is set apart. The times measured on 15
cores with 47 GB of memory are given below.

| `SIGNOFF_CORES_TOP` | Swap | Whole release | Each top's mutants check | Run |
|---|---|---|---|---|
| 4 (default) | up to 40 GB used | 2 h 14 min | not measured | run 18, commit 67790aa (release 1.1) |
| 3 | in use | 3 h 05 min | 96 min | clean checkout of commit 942c036 (release 1.1) |
| 4 (default) | 40 GB swap file, 7 GB in use when sampled during the tops' runs | 2 h 57 min | 81 min | run 26, commit cdc2b47 (release 1.2), with record runs at three threads beside it for about 55 minutes |
| 4 (default) | 40 GB swap file, up to 19 GB in use with record runs beside it | 1 h 39 min | could not run | run 27, commit af9c1c4 (release 1.3), with record runs at three threads beside it |
| 4 (default) | 40 GB swap file | 1 h 36 min, after `make -j3 layouts` (6 min) | 46 min (A), 44 min (B) | run 28, commit 777a60f (release 1.3) |

The lock-step comparison with release 1.1 runs among the own checks. A
release compares its figures with `runs/signoff.csv`, which a run with
`SIGNOFF_FLAGS=--record` writes (with `--only`, for the checks named).
Other targets:

| Target | What it builds |
|---|---|
| `make synth` | netlists of every level (`build/LEVEL/synth.v`) |
| `make place` | floorplan and placement of every level |
| `make finish-LEVEL` | clock tree, routing, fill and GDS of one level (`build/LEVEL/final.*`) |
| `make eco-LEVEL` | the B-stepping ECO of one level and its GDS (`build/b/LEVEL/final.*`) |
| `make layouts` | every level of both revisions to GDS |
| `make views` | abstract LEF and Liberty of the routed partitions |
| `make handoff` | the hand-off views of both revisions (`build/handoff/a`, `build/handoff/b`) |
| `make pictures` | the layout pictures in `doc/layout/` |
| `make own-checks`, `make own-checks-b` | the own checks of each revision, each with the case it must fail on |
| `make eco-count` | the ECO's changes per level against 4% of its instances |
| `make units` | cell counts by unit of every level, against its flat netlist (`build/units/LEVEL.txt`) |
| `make cell-growth` | cells added between synthesis and the routed layouts, by kind (`build/units/growth.txt`) |
| `make sim-verilator`, `make sim-four-state` | the testbench in the two-state and four-state simulators |
| `make sim-seeds` | the workload on seeds 1 to 16 |
| `make sim-sustained` | the sustained uniform workload on seeds 1 to 64, 60,000 cycles each, which must drop no update (`sim-sustained-ci`: seeds 49 to 64) |
| `make sim-urgent-fill`, `make sim-squash-record` | the directed tests of the urgent fill's grant and of a record at the edge of a squash from slot 0 |
| `make sim-bank-ring`, `make sim-bank-ring-bad` | the directed tests at the top's ports, of the banks (registers, status age, writeback pairs, lookup ports, idle restart, counter saturation, writeback order) and of the tracker's retire queue, and their mutant cases, each of which must fail its test with the listed text |
| `make lockstep` | release 1.1's RTL (commit 67790aa) with the repairs of `tests/cases/lockstep` and the working RTL side by side, compared at every output port under every bench run and seeds 1 to 32 |
| `make clock-latency` | the clock latency at the ports of every level, read from the hand-off Liberty (`build/handoff/clock_latency.txt`) |

`build/` is best made a link to a cache folder before the first build.

## Hand-off

`make handoff` writes, for each revision, the GDS, LEF abstract, Liberty at
SS and FF (each written in a session of its own, from constraints without
`set_driving_cell`), Verilog netlist, SPEF at each corner and SDC of each
mode of the top and both partitions, with `files.sha256` listing them. It
reads the routed databases as they stand, so it follows `make layouts`.
`doc/integration.rst` is the datasheet for chip integration: outline, pins,
power, clocks, resets, modes and scan, the register ring, budgets, the views
and the B-stepping's differences.

## Tools

The flow needs the sign-off command `signoff` (the project's sign-off: only
`SIGNOFF PASS` from it is signed off), the team's synthesis, place-and-route,
simulation and equivalence tools, OpenROAD, Verilator, KLayout and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `tools/README.rst` gives
their versions and which tool runs each step; everything that names those
tools stands in `tools/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | behavioural models of the register-file macros |
| `tb/` | the self-checking testbench, its reference model and traffic generator |
| `constraints/` | SDC by level and mode, for each revision |
| `flow/` | the layout stages, the ECO, the hand-off session and their settings |
| `signoff/` | sign-off configurations of both revisions and the locked limits |
| `designs/` | the design descriptions the sign-off command reads |
| `scripts/` | the own checks: floorplan and scan, flat timing and skew, B-stepping count, ECO count, layout figures, scan chains, cell growth, pins |
| `doc/` | specification, interface, integration datasheet, design review, release note and layout pictures |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the project's own testbenches (scan shift, reset, bank ring, lock-step, urgent fill, squash at a record, sustained workload), and in `tests/cases/` the inputs that the own checks are seen to fail on |
| `tools/` | tool-specific make rules, scripts and notes |
