=================================================
Run 09: whole sign-off runs of the run 08 layouts
=================================================

The sign-off command ran every check on each level (``signoff run
signoff/LEVEL.toml --record``) at commit 90bf121, on the layouts of run 08.
Its pending list then still held the rows of the first trial, so every check
that passed also printed one failing item, a pending row with nothing under
it. Those rows were removed afterwards. The lines below are the checks'
verdicts as printed, with that item counted; the other items are the
checks' own.

The top's equivalence and RTL comparison then failed on the partitions'
scan_in pins, which the layout flow drives from the scan input registers at
the west edge. Holding those pins with the scan ports in the top's
configuration made both pass (``--only equiv,rtl`` at commit ef8f75f). The
mutants of these runs used the bench before commit 15f6d91; at the top, the
later bench catches 28 of 30 and 15 of 20 in control logic, and passes.
The lock check was not compared in these runs, which ran in a second
working tree without the lock folder beside it; ``signoff lock`` passes in
the checkout.

bce_bank
--------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    FAIL  antenna      0 of 1 items passed, 21 s
    FAIL  placement    4 of 5 items passed, 37 s
    FAIL  grid         7 of 8 items passed, 44 s
    PASS  size         2 of 2 items passed, 65 s
    FAIL  structure    7 of 8 items passed, 74 s
    PASS  design       14 of 14 items passed, 99 s
    FAIL  lvs          7 of 8 items passed, 274 s
    FAIL  electrical   13 of 14 items passed, 500 s
    FAIL  parasitics   3 of 4 items passed, 505 s
    FAIL  slack        36 of 37 items passed, 506 s
    FAIL  corners      11 of 12 items passed, 507 s
    FAIL  crossings    4 of 5 items passed, 833 s
    FAIL  equiv        6 of 7 items passed, 835 s
    FAIL  macros       7 of 8 items passed, 1147 s
    FAIL  rtl          6 of 7 items passed, 1161 s
    FAIL  exceptions   3 of 4 items passed, 1270 s
    FAIL  constrained  19 of 20 items passed, 1270 s
    FAIL  clocks       16 of 17 items passed, 1270 s
    FAIL  sdc          23 of 24 items passed, 1271 s
    PASS  bench        15 of 15 items passed, 1526 s
    PASS  coverage     3 of 3 items passed, 1538 s
    FAIL  routing      6 of 7 items passed, 1822 s
    FAIL  gatesim      22 of 23 items passed, 2048 s
    FAIL  drc          3 of 4 items passed, 2124 s
    FAIL  power        4 of 5 items passed, 2232 s
    FAIL  ir           2 of 3 items passed, 2329 s
    FAIL  mutants      0 of 2 items passed, 2464 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s

Figures: synth_cells=28384, cell_area_um2=4396.5, power_mw=17.298, setup_slack_ns=0.060704, hold_slack_ns=0.010296.

bce_tracker
-----------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    FAIL  antenna      0 of 1 items passed, 21 s
    FAIL  placement    4 of 5 items passed, 39 s
    FAIL  grid         7 of 8 items passed, 52 s
    PASS  size         2 of 2 items passed, 68 s
    FAIL  structure    7 of 8 items passed, 77 s
    PASS  design       14 of 14 items passed, 78 s
    FAIL  lvs          7 of 8 items passed, 267 s
    FAIL  macros       7 of 8 items passed, 457 s
    FAIL  crossings    4 of 5 items passed, 533 s
    FAIL  equiv        6 of 7 items passed, 604 s
    FAIL  parasitics   3 of 4 items passed, 1391 s
    FAIL  electrical   13 of 14 items passed, 1391 s
    FAIL  slack        36 of 37 items passed, 1396 s
    FAIL  corners      11 of 12 items passed, 1396 s
    PASS  bench        15 of 15 items passed, 1510 s
    FAIL  power        4 of 5 items passed, 2158 s
    FAIL  rtl          7 of 8 items passed, 2205 s
    FAIL  routing      6 of 7 items passed, 2552 s
    PASS  coverage     3 of 3 items passed, 2553 s
    FAIL  ir           2 of 3 items passed, 2597 s
    FAIL  drc          3 of 4 items passed, 2704 s
    FAIL  gatesim      22 of 23 items passed, 2772 s
    FAIL  mutants      1 of 2 items passed, 3094 s
    FAIL  exceptions   3 of 4 items passed, 3110 s
    FAIL  clocks       16 of 17 items passed, 3110 s
    FAIL  constrained  19 of 20 items passed, 3110 s
    FAIL  sdc          23 of 24 items passed, 3110 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s

Figures: synth_cells=31688, cell_area_um2=5377.2, power_mw=17.963, setup_slack_ns=0.045266, hold_slack_ns=0.013941.

dunnart_bce
-----------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    FAIL  antenna      0 of 1 items passed, 14 s
    FAIL  placement    4 of 5 items passed, 36 s
    PASS  size         2 of 2 items passed, 69 s
    FAIL  structure    6 of 7 items passed, 70 s
    PASS  design       14 of 14 items passed, 88 s
    FAIL  grid         7 of 8 items passed, 93 s
    FAIL  parasitics   3 of 4 items passed, 431 s
    FAIL  crossings    4 of 5 items passed, 440 s
    FAIL  electrical   13 of 14 items passed, 440 s
    FAIL  slack        42 of 43 items passed, 441 s
    FAIL  corners      11 of 12 items passed, 441 s
    FAIL  routing      6 of 7 items passed, 711 s
    OPEN  equiv        5 of 6 items passed, 730 s
    PASS  bench        15 of 15 items passed, 852 s
    FAIL  macros       11 of 12 items passed, 870 s
    FAIL  power        4 of 5 items passed, 890 s
    FAIL  clocks       16 of 17 items passed, 914 s
    FAIL  constrained  19 of 20 items passed, 914 s
    FAIL  exceptions   3 of 4 items passed, 915 s
    FAIL  sdc          23 of 24 items passed, 920 s
    PASS  coverage     3 of 3 items passed, 979 s
    FAIL  lvs          7 of 8 items passed, 1107 s
    OPEN  rtl          5 of 6 items passed, 1112 s
    FAIL  ir           2 of 3 items passed, 1123 s
    FAIL  gatesim      22 of 23 items passed, 1233 s
    FAIL  drc          3 of 4 items passed, 4407 s
    OPEN  mutants      1 of 2 items passed, 4444 s
    OPEN  levels       0 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s

Figures: synth_cells=3245, cell_area_um2=1175.2, power_mw=4.6895, setup_slack_ns=0.14518, hold_slack_ns=0.012455.

