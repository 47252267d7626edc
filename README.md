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
and `u_bank3` (`make pictures`, from the A-stepping layout of run 25, built
from the layout inputs of commit 32786c9; release 1.2's A layouts of run 26
have the same GDS hashes).

## Status

Release 1.2 (commit cdc2b47, `doc/release.rst`) is the signed-off design.
One `make -j3 signoff` from a clean checkout with `build/` empty built both
revisions to GDS and gave SIGNOFF PASS in a release run at all six
configurations, with the own checks of both revisions passing and
`tb/pending` absent (run 26, `runs/26_release_1_2.rst`). It keeps the
value of every output port of release 1.1 in every cycle, which the
lock-step comparison with release 1.1's RTL shows under every bench run and
workload seeds 1 to 32 (`make lockstep`, run 19 and again in run 26), and
it has 16,859 cells fewer as placed than release 1.1.

| Level | Estimate | Release 1.1 | Release 1.2 | Change |
|---|---|---|---|---|
| Bank, each of four | 20,000 | 33,239 | 30,274 | -8.9% |
| Tracker | 19,000 | 38,898 | 33,385 | -14.2% |
| Top | 10,000 | 9,476 | 9,990 | +5.4% |
| Total | about 109,000 | 181,330 | 164,471 | -9.3% |

Release 1.1 (commit 67790aa) is rebuilt by checking that commit out into a
clean folder and running `make -j3 signoff` there, as run 18 built it; it
has not been rebuilt since the clean-checkout build of commit 942c036.

The RTL of release 1.2 is frozen with its outlines at commit 32786c9. Later
RTL changes need a reason from a report, a review finding or a failing
test. The open items are listed below the tables, and `signoff/pending` is
empty.

## Results

The tables hold the requirements' targets against release 1.2 (run 26,
`make -j3 signoff` at commit cdc2b47 from a clean clone into an empty build
folder, every configuration run as a release). The sign-off figures are the
release runs'; the own checks' figures come from the same build. The
figures that a release compares are recorded in `runs/signoff.csv`, written
by runs of the figure-giving checks with `--record` on the same layouts
(run 26). Figures on paths through the register files, and the power and IR
drop, rest on the macros' typical-only views and are estimates. The seed
sweep and the testbench's crossing check are not part of `make signoff`;
their rows come from the test command's run on commit 82f9a44, which has
the same RTL (run 26). Release 1.1's figures are in parentheses (run 18).

A-stepping, at 5 ps hold uncertainty and 200 ps maximum transition:

| Target | Required | Bank | Tracker | Top | Status |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps | slack >= 0 at 1071.4 ps | +24.0 ps (+56.3) | +31.2 ps (+49.9) | +141.4 ps (+139.6), partitions by their views | met |
| Hold at SS and FF, 5 ps | slack >= 0, and 5 ps kept for the B-stepping | +13.1 ps (+14.5) | +13.8 ps (+6.2) | +13.1 ps (+11.4) | met |
| Flat timing across the hierarchy (own check) | slack >= 0 at SS and FF | | | setup +11.9 ps (+36.6), hold +32.3 ps at SS (+35.1), +13.0 ps at FF (+6.0) | met |
| Flat skew, top to partition registers (own check) | within 50 ps | | | 25.2 ps (30.4), worst partition u_bank1 | met |
| Lookups per cycle | 4.0 | | | 4.000 (bench) | met |
| Training updates per cycle | 4.0, none dropped | | | 4.000, 0 dropped (bench; 16 seeds by `make sim-seeds` in the test command at 82f9a44) | met |
| Confidence latency | 7 cycles | | | 7 (checked on every answer) | met |
| Cells as placed, requirements' estimate (no fill, decap, taps or ties) | about 109,000 | 20,000 each | 19,000 | 10,000 | missed: 164,471 (181,330) |
| Cells as placed, plan derived from the design (own check) | 164,600 within 5% | 4 x 30,274 (plan 30,300) | 33,385 (plan 33,400) | 9,990 (plan 10,000) | met |
| SRAMs | 18 | 4 x 4 | 2 | | met |
| Utilization (own check) | bank 54%, tracker 52% | 54.15% | 51.90% | | met |
| Outline, frozen (die area goal) | about 5:1 | 111.888 x 93.150 um | 121.824 x 93.150 um | 578.880 x 116.910 um (4.95:1) | met |
| Strips and channels (own check) | at most 12 um | | | strips 11.61 um to the core edge, channels 2.16 um | met |
| Routing layers | bank M6, tracker M5, top M7 | routing check passed | routing check passed | routing check passed | met |
| Max transition | 200 ps | electrical passed | electrical passed | electrical passed | met |
| Static IR drop (estimate) | 1.0% / 1.0% / 1.5% per rail | 0.104% | 0.203% | 0.672% | met |
| Power at TT, workload (estimate) | | 17.29 mW (17.30) | 13.93 mW (18.53) | 87.88 mW with the partitions (92.5) | recorded |
| SLVT share (own check) | at most 25% of cells | 0.45% | 0.30% | 0% | met (0.39% in all) |
| Hold buffers (own check) | under 10% of cell area | 0.77% | 2.32% | 7.82% | met (1.47% in all) |
| DRC and LVS | no class beyond a stock block's | passed | passed | passed | met |
| Scan shift simulation (own check) | every chain shifts | 4 chains | 4 chains | 22 chains, flat | met |
| Four-state reset simulation (own check) | no control output unknown | | | 7 outputs known after reset | met |
| Crossing check of the testbench | every held word stable two receiving edges before capture | | | every run, 0 reports (test command at 82f9a44) | met |
| Lock-step with release 1.1's RTL (own check) | no difference at any output port | | | 54 runs in two and four states, 0 differences | met |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | 30 of 30, 20 of 20 | 29 of 30, 16 of 20 | met |
| Sign-off verdict (`--release`) | SIGNOFF PASS | PASS | PASS | PASS | signed off |

B-stepping, at 10 ps hold uncertainty and 150 ps maximum transition, on the
A layouts after the ECO; every other limit is the A-stepping's:

| Target | Required | Bank | Tracker | Top | Status |
|---|---|---|---|---|---|
| Setup at SS | slack >= 0 | +24.1 ps | +31.2 ps | +141.4 ps | met |
| Hold at SS and FF, 10 ps | slack >= 0 | +8.1 ps (+9.5) | +8.8 ps (+0.9) | +8.1 ps (+6.4) | met |
| Flat timing, B constraints (own check) | slack >= 0 at SS and FF | | | setup +12.0 ps, hold +29.0 ps (SS), +8.4 ps (FF) (+1.0) | met |
| Max transition | 150 ps | electrical passed (worst 144.3 ps at SS) | electrical passed (worst 140.9 ps at SS) | electrical passed (worst 98.2 ps at SS) | met |
| B-stepping count on the B layouts (own check) | no hold endpoint below 0, no pin above 150 ps | 0, 0 | 0, 0 | 0, 0 | met |
| ECO changes (own check) | at most 4% of instances | 6 of 30,538 | 17 of 33,567 | 0 of 10,010 | met |
| Frozen against the A layout | clock tree, placement, pins, pin order, outline, logic | passed | passed | passed (no change) | met |
| Equivalence with the RTL | sign-off equiv, and a proof of each B netlist by the equivalence checker | equiv passed, proved | equiv passed, proved | equiv passed, proved | met |
| Static IR drop, power (estimates) | as A | 0.104%, 17.29 mW | 0.203%, 13.93 mW | 0.672%, 87.88 mW | met |
| Mutants | as A | 30 of 30, 18 of 20 | 30 of 30, 20 of 20 | 29 of 30, 16 of 20 | met |
| Sign-off verdict (`--release`) | SIGNOFF PASS | PASS | PASS | PASS | signed off |

Release 1.1's own tables follow. They hold the requirements' targets
against the measured results of both revisions of release 1.1. The sign-off
figures come from the release build of run 18 (`runs/18_release_1_1.rst`): `make -j3 signoff` at commit 67790aa
from a clean clone into an empty build folder, with every configuration run
as a release (`signoff run signoff/CONFIG.toml --release`). The own checks'
figures come from the same build, those of the A-stepping from their run at
commit d0d8055, which mends a stale failing case and changes no layout
input. The figures that its releases compared were recorded in
`runs/signoff.csv` at that commit (run 17). Figures on paths through the
register files, and the power and IR drop, rest on the macros' typical-only views and are
estimates.

Release 1.1, A-stepping, at 5 ps hold uncertainty and 200 ps maximum
transition:

| Target | Required | Bank | Tracker | Top | Status |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps | slack >= 0 at 1071.4 ps | +56.3 ps | +49.9 ps | +139.6 ps (partitions by their views) | met |
| Hold at SS and FF, 5 ps | slack >= 0, and 5 ps kept for the B-stepping | +14.5 ps | +6.2 ps | +11.4 ps | met |
| Flat timing across the hierarchy (own check) | slack >= 0 at SS and FF | | | setup +36.6 ps, hold +35.1 ps (SS), +6.0 ps (FF) | met |
| Flat skew, top to partition registers (own check) | within 50 ps | | | 30.4 ps (26.1 ps worst partition, u_bank1) | met |
| Lookups per cycle | 4.0 | | | 4.000 (bench) | met |
| Training updates per cycle | 4.0, none dropped | | | 4.000, 0 dropped (bench; 16 seeds by `make sim-seeds`) | met |
| Confidence latency | 7 cycles | | | 7 (checked on every answer) | met |
| Cells as placed, requirements' estimate (no fill, decap, taps or ties) | about 109,000 | 20,000 each | 19,000 | 10,000 | missed: 181,330 |
| Cells as placed, corrected plan (own check) | 181,500 within 5% | 4 x 33,239 (plan 33,200) | 38,898 (plan 39,200) | 9,476 (plan 9,500) | met |
| SRAMs | 18 | 4 x 4 | 2 | | met |
| Utilization (own check) | bank 54%, tracker 52% | 54.17% | 51.26% | | met |
| Outline, frozen (die area goal) | about 5:1 | 112.32 x 93.15 um | 130.46 x 93.15 um | 589.25 x 116.91 um (5.04:1) | met |
| Strips and channels (own check) | at most 12 um | | | strips 11.61 um to the core edge, channels 2.16 um | met |
| Routing layers | bank M6, tracker M5, top M7 | routing check passed | routing check passed | routing check passed | met |
| Max transition | 200 ps | electrical passed | electrical passed | electrical passed | met |
| Static IR drop (estimate) | 1.0% / 1.0% / 1.5% per rail | 0.105% | 0.203% | 0.673% | met |
| Power at TT, workload (estimate) | | 17.3 mW | 18.5 mW | 92.5 mW with the partitions | recorded |
| SLVT share (own check) | at most 25% of cells | 0.35% | 0.28% | 0% | met (0.31% in all) |
| Hold buffers (own check) | under 10% of cell area | 0.65% | 0.87% | 6.46% | met (0.98% in all) |
| DRC and LVS | no class beyond a stock block's | passed | passed | passed | met |
| Scan shift simulation (own check) | every chain shifts | 4 chains | 4 chains | 22 chains, flat | met |
| Four-state reset simulation (own check) | no control output unknown | | | 7 outputs known after reset | met |
| Crossing check of the testbench | every held word stable two receiving edges before capture | | | every run, 0 reports | met |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | 30 of 30, 19 of 20 | 29 of 30, 18 of 20 | met |
| Sign-off verdict (`--release`) | SIGNOFF PASS | PASS | PASS | PASS | signed off |

Release 1.1, B-stepping, at 10 ps hold uncertainty and 150 ps maximum
transition, on the A layouts after the ECO; every other limit is the A-stepping's:

| Target | Required | Bank | Tracker | Top | Status |
|---|---|---|---|---|---|
| Setup at SS | slack >= 0 | +56.3 ps | +49.9 ps | +139.6 ps | met |
| Hold at SS and FF, 10 ps | slack >= 0 | +9.5 ps | +0.9 ps | +6.4 ps | met |
| Flat timing, B constraints (own check) | slack >= 0 at SS and FF | | | setup +36.6 ps, hold +30.1 ps (SS), +1.0 ps (FF) | met |
| Max transition | 150 ps | electrical passed | electrical passed | electrical passed | met |
| B-stepping count on the B layouts (own check) | no hold endpoint below 0, no pin above 150 ps | 0, 0 | 0, 0 | 0, 0 | met |
| ECO changes (own check) | at most 4% of instances | 2 of 33,503 | 7 of 39,080 | 0 of 9,496 | met |
| Frozen against the A layout | clock tree, placement, pins, pin order, outline, logic | passed (1 cell added) | passed (3 added, 1 resized cell moved, allowed by name) | passed (no change) | met |
| Equivalence with the RTL | sign-off equiv, and a proof of each B netlist by the equivalence checker | equiv passed, proved | equiv passed, proved | equiv passed, proved | met |
| Static IR drop, power (estimates) | as A | 0.105%, 17.3 mW | 0.203%, 18.5 mW | 0.673%, 92.5 mW | met |
| Sign-off verdict (`--release`) | SIGNOFF PASS | PASS | PASS | PASS | signed off |

## B-Stepping ECO

The ECO stage (`flow/eco.tcl`, `make eco-LEVEL`) reads each level's routed A
layout with the B constraints, repairs transition and capacitance and then
hold, each only where the level misses the rule, with every start cell
locked, and routes the touched nets again. It counts and repairs
transitions against the B limit less 2% (147 ps), because the sign-off
command's extraction read 150.1 ps on a bank pin that the flow's own
extraction had at 149.7 ps; its closing check holds 150 ps itself. The
table gives its changes in release 1.2 as `make eco-count` counts them
between the A and B DEF files, against 4% of each level's instances (run
26).

| Level | Instances | Budget (4%) | Added | Resized | Vt swapped | Moved | Share |
|---|---|---|---|---|---|---|---|
| bce_bank | 30,538 | 1,221 | 3 | 1 | 2 | 0 | 0.02% |
| bce_tracker | 33,567 | 1,342 | 10 | 6 | 1 | 0 | 0.05% |
| dunnart_bce | 10,010 | 400 | 0 | 0 | 0 | 0 | 0% |

No level had a hold endpoint below zero at 10 ps before the ECO, so every
change mends a transition above 147 ps at SS: 21 pins in the bank (13 of
them above 150 ps, up to 168.3 ps) and 77 in the tracker (65 above 150 ps,
up to 176.5 ps). The top meets both B rules as routed, so the ECO runs
there and reports no change. One B bank serves all four placements, which
the B top's run judges with the B bank's views. In release 1.1 the ECO
added one buffer and swapped one cell in the bank, and added three, resized
three and swapped one in the tracker (run 18).

## Open Items

- Cells as placed are 164,471 against the requirements' estimate of about
  109,000 (51% over). The top meets its 10,000 with 9,990. The bank misses
  its 20,000 with 30,274 and the tracker its 19,000 with 33,385, after three
  attempts each: structure (runs 20 and 21), register clock gates (runs 20
  and 21) and synthesis and placement (run 23). What limits the bank is the
  write-combining buffer, 21,500 cells at synthesis for its 16 entries, most
  of it the four lookup reads and the per-counter update of every entry,
  and the 2,877 slew repair buffers of the nets that reach all 16 entries.
  What limits the tracker is the per-block state and checkpoints in
  flip-flops behind 128-way selects (21,474 cells at synthesis), which a
  flush must see in one cycle, and the recount of 256 branch flags per
  thread, which an event count would not make smaller (section 12.2 of the
  specification). The plan was derived again from the design as built, and
  the own check holds every level to it.
- The tracker's 128 clock gates raised its hold buffers from 570 to 1,463,
  because at FF the gated flip-flops are clocked about 28 ps before the
  others, the tree being balanced at SS. The bank's sign-off setup slack fell
  from +56.3 to +24.0 ps, on paths from the gated WCB tags. The clock gates
  lowered the tracker's workload power from 18.53 to 13.93 mW, but not the
  bank's (17.29 against 17.30 mW), whose WCB counters and flags are not
  gated and switch every cycle.
- Mutant survivors: the release runs' mutants checks, which count the
  design's own bench alone, pass at every level (run 26). The top leaves
  survivors 31, 97, 99, 105 and 107 of its draw, the bank 94 and 103, and
  the tracker none. Top 31, 97, 99 and 105 are caught by the directed bank
  tests (`make sim-bank-ring`), which the mutants check counts as an extra
  bench but not at a release; top 107 and bank 94 and 103 change nothing
  that the interface document fixes or that the top's ports can show
  (`runs/24_mutant_survivors.rst`). The writeback tests reach each
  write-buffer entry through the allocation order, which the interface
  document does not fix.
- The reference model takes the ring's configuration at once after a core
  reset alone, where the interface document (section 6.2) gives the reset
  values until the first transfer. No test drives rn_icount in that window
  except the joint reset, where the two agree.
- The B tracker's thinnest hold margins at FF (+8.8 to +9.4 ps at 10 ps of
  uncertainty) lie on scan paths from one block's flop into the next
  block's scan input, where the capturing flop sits behind its block's
  clock gate and is clocked later (`runs/26_release_1_2.rst`). Release 1.1's thin margins on scan_in[0]
  (+6.2 ps A, +0.9 ps B) are gone since both partitions' chains start next
  to scan_in (`runs/22_bstep_binding_and_hold.rst`).
- The equivalence proofs hold scan_en and scan_mode at 0, so the scan
  wiring rests on the scan shift simulation, and the top's proof takes the
  partitions' pins from their RTL. No proof of the new RTL against release
  1.1's reached a verdict, so their sameness at the ports rests on the
  lock-step comparison under the bench's stimulus.
- Both B rules are carried by the B SDCs alone, 10 ps of hold uncertainty
  and 150 ps of maximum transition, which the timing and electrical checks
  read. No B configuration can hold the sign-off command to them, because
  the locked limits already set 200 ps, and their clock entries come first
  through the include and bind for every clock and mode. A B tracker SDC at
  6 ps of hold uncertainty passed the sdc check beside clock entries of 10
  ps, so those entries were removed (`runs/22_bstep_binding_and_hold.rst`).
  The own B-stepping count on the B layouts checks both rules at every
  endpoint and pin.
- The probe that once saw four write-buffer drops in one bank was not
  reproduced on 48 seeds, and stays unexplained.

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
every testbench run with the crossing check, the workload on 16 seeds, a
short lock-step comparison with release 1.1's RTL (eight runs in two states
and two in four), and the failing cases of the reset simulation, the layout
figures, the seed sweep, the crossing check (a configuration word captured
too early, and a status word cleared by a core reset), the lock-step
comparison (one gate changed, and the counter update without its fill
word), the ECO count and the hand-off file list. The last line counts the checks that passed and failed.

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
| `make lockstep` | release 1.1's RTL (commit 67790aa) and the working RTL side by side, compared at every output port under every bench run and seeds 1 to 32 |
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
| `signoff/` | sign-off configurations of both revisions, the locked limits and the pending list |
| `designs/` | the design descriptions the sign-off command reads |
| `scripts/` | the own checks: floorplan and scan, flat timing and skew, B-stepping count, ECO count, layout figures, scan chains, cell growth, pins |
| `doc/` | specification, interface, integration datasheet, design review, release note and layout pictures |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the scan shift and reset testbenches, and in `tests/cases/` the inputs that the own checks are seen to fail on |
| `tools/` | tool-specific make rules, scripts and notes |
