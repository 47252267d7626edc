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

The design is **not signed off**. Every level is built from its RTL to GDS,
and the sign-off command has been run in full on each level; the
open items stand in `signoff/pending`, each with its figure or reason, and in
the table below.

The next table holds the requirements' targets against the measured
results. Sign-off figures come from whole runs of the sign-off command
(`signoff run signoff/LEVEL.toml --record`, recorded in `runs/signoff.csv`)
at commit 90bf121, on the layouts of run 08 (`runs/08_final_build.rst`),
built from commit 19d8902; the testbench figures from its workload run at
commit 15f6d91. The top is timed with its partitions by their views, and
no flat timing across the hierarchy has been run.
Figures on paths through the register files, and the power and IR drop,
rest on the macros' typical-only views and are estimates.

| Target | Required | Bank | Tracker | Top | Status |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps | slack >= 0 at 1071.4 ps | +60.7 ps | +45.3 ps | +145.2 ps (partitions by their views) | met |
| Hold at SS and FF, 5 ps | slack >= 0 | +10.3 ps | +13.9 ps | +12.5 ps | met |
| Lookups per cycle | 4.0 | | | 4.000 (bench) | met |
| Training updates per cycle | 4.0, none dropped | | | 4.000, 0 dropped (bench) | met |
| Confidence latency | 7 cycles | | | 7 (checked on every answer) | met |
| Cells as placed (run 08, no fill, decap, taps or ties) | about 109,000 | 4 x 33,239 | 37,699 | 9,450 | 180,105: open |
| SRAMs | 18 | 4 x 4 | 2 | | met |
| Utilization | bank 54%, tracker 52% | 54.2% | 51.8% | | met |
| Outline | about 5:1 | 112.32 x 93.15 um | 124.42 x 93.15 um | 583.20 x 116.91 um (4.99:1) | met |
| Strips and channels | at most 12 um | | | 11.88 um strips, 2.16 um channels | met |
| Routing layers | bank M6, tracker M5, top M7 | routing check passed | routing check passed | routing check passed | met |
| Max transition | 200 ps | electrical passed | electrical passed | electrical passed | met |
| Static IR drop | 1.0% / 1.0% / 1.5% per rail | 0.105% | 0.203% | 0.188% | met |
| SLVT share | at most 25% of cells | 0.2% | 0.2% | 0% | met (layout flow count) |
| Hold buffers | under 10% of cell area | 0.6% | 0.8% | 4.4% | met (layout flow count) |
| DRC and LVS | no class beyond a stock block's | passed | passed | passed | met |
| Scan and clock gating | full scan, gated arrays | chains stitched, shift mode timed | same | same | scan shift simulation not written |
| B-stepping ECO | hold 10 ps, transition 150 ps | not started | not started | not started | open |

What is open, and why:

- Cells as placed are 65% above the plan. The partitions hold what the plan
  puts in flip-flops, and the write-combining buffer needs 16 entries for
  the sustained workload to drop no update (`runs/07_wcb_entries.rst`).
- Mutants: at the top, whose draw spans every module, the bench catches 28
  of 30 mutants and 15 of 20 in control logic, and passes. The bank's and
  the tracker's own draws, run with the bench before its last additions,
  caught 24 of 30 (85% needed), and the bank's control draw 11 of 20 (70%
  needed). The survivors change the write buffer's writeback timing and
  fill urgency, or the tracker's squash of a block recorded at the flush's
  own edge, which the epochs make unreachable from the ports.
- The project's own checks of the second pass are not written yet: flat
  timing and flat skew across the hierarchy, the scan shift simulation
  through every chain, the four-state reset simulation as a check of its
  own (all eleven bench runs do pass in the four-state simulator), and
  ECO change counts. RTL freeze has not been declared.
- The B-stepping ECO has not started. A first count on the routed
  databases found the bank with 15 pins on 4 nets above 150 ps (worst
  194 ps), and hold at 10 ps uncertainty positive at every level.

`signoff/pending` lists every open item with its figure.

## Use

The test command, which CI runs on every landing, is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at every level, the bank from synthesis through placement with the
floorplan and scan check and its failing case, an equivalence proof of the
placed bank against the RTL with its failing case, and the sign-off
command's early checks of every level. The last line counts the checks that
passed and failed.

Other targets:

| Target | What it builds |
|---|---|
| `make synth` | netlists of every level (`build/LEVEL/synth.v`) |
| `make place` | floorplan and placement of every level |
| `make finish-LEVEL` | clock tree, routing, fill and GDS of one level (`build/LEVEL/final.*`) |
| `make views` | abstract LEF and Liberty of the routed partitions |
| `make pictures` | the layout pictures in `doc/layout/` |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command at each level |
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
| `scripts/` | the floorplan and scan check |
| `doc/` | specification, interface, design review and layout pictures |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks are seen to fail on |
| `tools/` | tool-specific make rules, scripts and notes |
