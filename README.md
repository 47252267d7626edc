# Dunnart-BCE

Dunnart-BCE is the branch-confidence estimator and fetch throttle of one SMT
core. Every cycle it answers four confidence lookups from the branch predictor
seven cycles after they are presented, trains a table of 32,768 four-bit
resetting counters with up to four updates at retirement, and gives fetch a
two-level thread priority order and a per-thread throttle. It is built in
ASAP7 at 933.3 MHz (1071.4 ps) at SS, 0.63 V and 100 C, as a top level with
two hardened partitions: the counter bank (`bce_bank`, placed four times) and
the tracker (`bce_tracker`), with 18 register-file macros in all.

![Routed top level](doc/layout/dunnart_bce.png)

The picture shows the routed top level, with its north and south strips and,
between them, from west to east, `u_bank0`, `u_bank1`, `u_tracker`, `u_bank2`
and `u_bank3` (`make pictures`, from the layout of the run named below).

## Status

The design is **not signed off**. The sign-off command gives SIGNOFF PASS at
every level, but the own check of cells as placed fails, and the B-stepping
ECO has not started. The RTL is frozen (commit 3902e4c), with
the outline of every level, and every level is built from it to GDS. Later
RTL changes need a reason from a report, a review finding or a failing test.
The open items are listed below the table.

The next table holds the requirements' targets against the measured
results. Sign-off figures come from whole runs of the sign-off command
(`signoff run signoff/LEVEL.toml --record`, recorded in `runs/signoff.csv`,
run 11 in `runs/`) at commit 5bfca02 for the bank and the tracker and at
commit 025ca13 for the top, on the layouts of run 10
(`runs/10_review_cases_and_freeze.rst`, make-5), built from commit 3902e4c.
The own checks' figures come from `make own-checks` on the same layouts.
Figures on paths through the register files, and the power and IR drop,
rest on the macros' typical-only views and are estimates.

| Target | Required | Bank | Tracker | Top | Status |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps | slack >= 0 at 1071.4 ps | +60.7 ps | +45.0 ps | +161.6 ps (partitions by their views) | met |
| Hold at SS and FF, 5 ps | slack >= 0 | +10.3 ps | +13.0 ps | +7.7 ps | met |
| Flat timing across the hierarchy (own check) | slack >= 0 at SS and FF | | | setup +36.7 ps, hold +36.9 ps (SS), +14.0 ps (FF) | met |
| Flat skew, top to partition registers (own check) | within 50 ps | | | 38.3 ps (u_bank0) | met |
| Lookups per cycle | 4.0 | | | 4.000 (bench) | met |
| Training updates per cycle | 4.0, none dropped | | | 4.000, 0 dropped (bench) | met |
| Confidence latency | 7 cycles | | | 7 (checked on every answer) | met |
| Cells as placed (own check; no fill, decap, taps or ties) | about 109,000 | 4 x 33,239 | 39,189 | 9,476 | 181,621: open |
| SRAMs | 18 | 4 x 4 | 2 | | met |
| Utilization (own check) | bank 54%, tracker 52% | 54.25% | 51.26% | | met |
| Outline, frozen | about 5:1 | 112.32 x 93.15 um | 130.46 x 93.15 um | 589.25 x 116.91 um (5.04:1) | met |
| Strips and channels (own check) | at most 12 um | | | strips 11.61 um to the core edge, channels 2.16 um | met |
| Routing layers | bank M6, tracker M5, top M7 | routing check passed | routing check passed | routing check passed | met |
| Max transition | 200 ps | electrical passed | electrical passed | electrical passed | met |
| Static IR drop (estimate) | 1.0% / 1.0% / 1.5% per rail | 0.105% | 0.203% | 0.163% | met |
| Power at TT, workload (estimate) | | 17.3 mW | 18.5 mW | 4.7 mW own, 92.4 mW with the partitions | recorded |
| SLVT share (own check) | at most 25% of cells | 0.51% | 0.27% | 0% | met (0.43% in all) |
| Hold buffers (own check) | under 10% of cell area | 0.65% | 0.85% | 3.85% | met (0.85% in all) |
| DRC and LVS | no class beyond a stock block's | passed | passed | passed | met |
| Scan shift simulation (own check) | every chain shifts | 4 chains | 4 chains | 22 chains, flat | met |
| Four-state reset simulation (own check) | no control output unknown | | | 7 outputs known after reset | met |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 | 26 of 30, control passed | passed | met |
| B-stepping count (own check) | at most 4% of instances changed | 15 pins above 150 ps, budget 1,340 | 0, budget 1,574 | 0, budget 379 | ECO not started |
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | met |

What is open, and why:

- Cells as placed are 67% above the plan. The partitions hold what the plan
  puts in flip-flops, and the write-combining buffer needs 16 entries for
  the sustained workload to drop no update (`runs/07_wcb_entries.rst`). The
  last RTL change added 1,645 cells to the tracker (DR-15, DR-16).
- The B-stepping ECO has not started. The count on the routed layouts finds
  no hold endpoint below zero at 10 ps uncertainty and 15 bank pins above
  150 ps, so the ECO fits its budget with room to spare
  (`doc/specification.rst`, section 11.1).

`signoff/pending` holds the cell count, the one check that fails, with its
figure. The B-stepping ECO is the next stage of work, and no check fails
for it yet.

## Use

The test command, which CI runs on every landing, is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at every level, the bank from synthesis through placement with the
floorplan and scan check and its failing case, an equivalence proof of the
placed bank against the RTL with its failing case, the sign-off command's
early checks of every level, the four-state reset simulation and the failing
cases of the reset simulation and the layout figures. The last line counts
the checks that passed and failed.

Other targets:

| Target | What it builds |
|---|---|
| `make synth` | netlists of every level (`build/LEVEL/synth.v`) |
| `make place` | floorplan and placement of every level |
| `make finish-LEVEL` | clock tree, routing, fill and GDS of one level (`build/LEVEL/final.*`) |
| `make views` | abstract LEF and Liberty of the routed partitions |
| `make pictures` | the layout pictures in `doc/layout/` |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command at each level and the own checks |
| `make own-checks` | the own checks of the routed levels, each with the case it must fail on |
| `make sim-verilator`, `make sim-poppy` | the testbench in the two-state and four-state simulators |

`build/` is best made a link to a cache folder before the first build.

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
| `constraints/` | SDC by level and mode |
| `flow/` | the layout stages and their settings |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions the sign-off command reads |
| `scripts/` | the own checks: floorplan and scan, flat timing and skew, B-stepping count, layout figures, scan chains |
| `doc/` | specification, interface, design review and layout pictures |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the scan shift and reset testbenches, and in `tests/cases/` the inputs that the own checks are seen to fail on |
| `tools/` | tool-specific make rules, scripts and notes |
