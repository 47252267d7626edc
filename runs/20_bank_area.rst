===========================
Run 20: Bank Area Recovery
===========================

The bank is placed four times and holds 33,239 cells as routed in release
1.1, against the 20,000 that the requirements estimate. Six changes to its RTL
were estimated in the specification, section 12.1, and tried by synthesis
of the whole bank. Three of them are kept, in two commits, the clock gates
first and then the counter storage and fill select. The behaviour at
every port is meant to stay the same in every cycle.

Cause and Fix
=============

The bank synthesized from the release 1.1 RTL holds 28,530 standard cells in
this build, the same netlist as the release's own build folder. Run 12
counted 28,384 on its netlist, so the figures below are taken from this
build and not from run 12.

The first commit puts the WCB tags (16 gates of 9 bits, enabled by the
entry's allocation), the WCB idle counts (16 gates of 8 bits, enabled by
reset, a restart or a count above zero) and the five ring configuration
registers (one gate each, enabled by reset or a write of that register)
behind the clock-gate wrapper, with scan_en as the test enable. The
configuration registers sit in a new module, bce_bank_cfg_reg. Synthesis
keeps all 37 new gates (45 ICGx1 cells with the 8 of the arrays) and all
2,539 registers.

The second commit stores the WCB counter values inverted (entry_data_n) and
selects each entry's fill word once from four array selects, which are
gated by the fill completion and shared by the entry's 16 counters. The
inverted storage was expected to remove the inverter behind each of the
1,024 counter flip-flops, because the kit's scan flip-flop has only an
inverted output. It removed 325 of the 860 that the first commit's netlist
had. Most of the saving came instead from the mapping of the counter selects,
in which AO32 cells fell from 5,260 to 4,056 and wider cells (AO332, OA222)
took their place.

Neighbouring forms of the same logic differ by a few hundred cells at
synthesis, and the changes do not add up. The trials are listed below,
each a flat synthesis of the whole bank with the flow's script.

=====================================================  =======  =========
RTL                                                    Cells    Change
=====================================================  =======  =========
Release 1.1                                            28,530   0
Inverted storage alone                                 27,790   -740
Port operation decoded once for all entries            28,211   -319
Free clear folded into the reset term                  27,924   -606
Held count and increments added before the fill        30,110   +1,580
Fill select per entry                                  28,217   -313
Clock gates (first commit)                             27,662   -868
Clock gates, fold                                      28,010   -520
Clock gates, fill select                               27,997   -533
Clock gates, inverted storage, fold                    27,728   -802
Clock gates, inverted storage, fold, fill select       27,242   -1,288
Clock gates, inverted storage, fill select (second     26,630   -1,900
commit)
Second commit with the tags also stored inverted       26,784   -1,746
=====================================================  =======  =========

The fold of the free clear into the reset term was left out. It rests on
the rule that a free entry is never written, and it cost 612 cells once the
other changes were in.

Results
=======

Units were counted by make units-bce_bank, with the modules kept, before
and after. The unit table now has a row of its own for the WCB's register
clock gates.

====================================  =========  ==========  ==========
Unit                                  Release    First       Second
                                      1.1        commit      commit
====================================  =========  ==========  ==========
Lookup arbiter and input registers    730        731         736
WCB storage                           1,584      1,584       1,584
WCB entry update and writeback read   15,307     15,411      14,895
WCB merge of the four update ports    1,129      1,121       1,143
WCB forward to the four lookups       3,962      3,718       3,846
WCB register clock gates              none       32          32
Age order                             427        426         425
Fill and writeback control            2,026      2,052       2,073
Vote                                  1,309      1,300       1,297
Ring node with status                 1,231      1,229       1,229
Array clock gates                     12         12          12
Bank level                            307        307         311
Units                                 28,024     27,923      27,583
Flat synthesis                        28,530     27,662      26,630
====================================  =========  ==========  ==========

With the modules kept, the inverted storage cannot be absorbed by the
forward reads in their own modules, so the units show less than half of the
flat saving.

The bank of the second commit was placed by make place-bce_bank, on the
release outline, which still reads bank_cells at 28,388, and then taken
through the clock tree, routing and finish (make
build/bce_bank/final.odb). The release 1.1 figures are those of the release
build's layouts of the same netlist. The stage summary reports compare as
follows.

=======================  ===========  ===========
Figure                   Release 1.1  This run
=======================  ===========  ===========
Cells at synthesis       28,530       26,630
Cells placed             32,847       31,645
Placed cell area         4,267.3 um2  4,221.9 um2
Placed utilization       53.0%        52.5%
Placed setup WNS at SS   +49.3 ps     +62.9 ps
Placed hold WNS          +20.3 ps     +20.2 ps
Cells after clock tree   33,131       31,739
Cells routed             33,239       31,963
Routed cell area         4,377.4 um2  4,323.8 um2
Routed utilization       54.1%        53.5%
Finished setup WNS       +42.7 ps     +35.8 ps
Finished setup TNS       0            0
Finished hold WNS        +14.8 ps     +13.4 ps
Global route overflow    86           801
Router markers           0            0
=======================  ===========  ===========

The worst enable path into a new clock gate, from the tags through the
allocation to the tag gate of entry 6, meets its check by 143.7 ps in a
timing report of the placed layout, with ideal clocks.

Placement added 698 cells more than before, mostly buffers (2,816 against
2,187). The timing-driven global placement spent 10.3% of the area on them,
against 8.7%. About two thirds of the saving at synthesis reaches the routed
bank, 1,276 cells a bank and 5,104 for the block. The cell area falls by
only 1.2%, because the mapping chose wider cells. The same wider cells
raise the demand on the routing layers from 47.2% to 49.5%, and the global
router's overflow after repair from 86 to 801 tracks. The detailed router
still left no markers, and the antenna check found no violation.

The hold slack after the tree keeps 8.4 ps above the 5 ps that the
B-stepping needs. The finished setup slack is 6.9 ps lower than in release
1.1. Its worst path runs from a WCB entry state through the allocation to
the dropped-update bit of the status counters, with no clock gate on it::

    Startpoint: u_wcb.entry_state[19]$_SDFFE_PP0P_
    Endpoint:   u_status.event_bits[15]$_SDFF_PP0_
                1175.0   data required time
                1139.3   data arrival time
                  35.8   slack (MET)

The sign-off command's slack and electrical checks passed on the routed
bank (signoff run --only slack,electrical), with the worst setup slack at
+44.0 ps and the worst hold slack at +12.0 ps over its corners and modes,
against +56.3 and +14.5 ps in the release 1.1 sign-off (run 18). Paths
through the register files rest on their typical-only views, so these
figures are estimates::

    PASS  electrical   13 of 13 items passed, 447 s
    PASS  slack        36 of 36 items passed, 448 s
    figures: period_ns=1.0714 setup_slack_ns=0.043968 hold_slack_ns=0.011986

The other checks gave the following results, each named by its make target::

    sim-verilator           11 of 11 BENCH PASS
    sim-seeds               16 of 16 BENCH PASS, dropped per bank 0 0 0 0
    sim-four-state          11 of 11 BENCH PASS
    equiv-synth-bce_bank    EQUIVALENT (exit 0)
    equiv-bce_bank          EQUIVALENT (exit 0), placed netlist
    equiv-bad-bce_bank      NOT-EQUIVALENT (exit 1), as required
    units-bad               FAIL units 27583 against flat 22675, as required
    reset-x                 PASS reset_x
    check-floorplan         passed, utilization 52.7%, 2539 flops on 4 chains
    check-floorplan-bad     6 failed, as required
    early-bce_bank          4 passed (placement, exceptions, constrained, sdc)
    signoff-ci-bce_bank     design, bench and coverage PASS, lock not applicable
    scan shift, placed      4 chains PASS (794, 794, 793 and 158 stages)
    scan shift, routed      4 chains PASS (make scan-shift-bce_bank)
    routed netlist proof    EQUIVALENT (exit 0)

The sign-off bench gave the release's figures (5,468 cycles, a steady
window from 766.5 to 3,982.5 ns, four lookups and four updates per cycle).
The scan chains hold the same 2,539 flip-flops as before, the gated ones
among them, because the stitching follows each clock pin back through its
clock gate to the clock port. The shift simulation ran first on the placed
netlist (with SCAN_NETLIST_bce_bank set to a copy of build/bce_bank/2_place.v
without its tap cells, as the flow's own netlist writer drops them), and
then on the routed one.

Not Checked
===========

The bank was given no sign-off run beyond the checks above, and its
B-stepping ECO was not run. The top and the other partitions were not rebuilt, so the top's
timing with the new bank views is not known. The outline and the bank_cells
figure of the floorplan settings are unchanged.

The equivalence checker proved each netlist equal to the new RTL. A
sequential proof of the new netlist against the release 1.1 RTL was tried
three times, the last two with the clock gates taken as enables, and gave
no answer (exit 2, the last after 798 s of its 900 s budget). The sameness
of the ports in every cycle therefore rests on the locked testbench and its
seeds. The lock-step comparison against release 1.1 was not run. The first
commit alone was synthesized and counted, but not simulated, proved or
placed.
