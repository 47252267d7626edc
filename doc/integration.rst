..
   ---------------------------------------------------------------------------
   integration.rst
   What chip integration needs to place and connect
   ---------------------------------------------------------------------------

=======================
Dunnart-BCE Integration
=======================

1 Design
========

Dunnart-BCE is delivered as one hard block, dunnart_bce, placed once in every
core. It contains four instances of the counter bank (bce_bank, placed as
u_bank0 to u_bank3) and one tracker (bce_tracker, placed as u_tracker), which
are hardened partitions with their own layouts. The top's GDS holds the
partitions' layouts, so the chip places and connects the top alone. The
partitions' views are delivered as well, for timing and checks that descend
into the hierarchy.

Two revisions are delivered. The A-stepping is the closed layout of the frozen
RTL. The B-stepping is the same layout after an ECO to tighter hold and
transition rules (section 11). Both have the same outline, pins, power grid
and clock tree, and their abstracts are equal byte for byte, so a chip
floorplan made for one holds for the other.

Ports, port timing and the register map are specified in the Dunnart-BCE
Interface document. This document gives what the chip floorplan, power grid,
clock tree, test and timing need.

2 Outline
=========

The outlines of the levels are listed below, as the routed DEF files give
them, with the cores of the Dunnart-BCE Specification, sections 2.2 and 8.1.
Every level is a rectangle with its origin at the lower left corner.

===========  ==================  ==================  =========  ============
Level        Outline (um)        Core (um)           Top layer  Supply pins
===========  ==================  ==================  =========  ============
dunnart_bce  578.880 x 116.910   578.016 x 116.370   M7         M7
bce_bank     111.888 x 93.150    110.808 x 92.070    M6         M6
bce_tracker  121.824 x 93.150    120.744 x 92.070    M5         M5
===========  ==================  ==================  =========  ============

The block is 4.95 times as wide as it is high. Its long edges are meant to
face fetch on the north and rename on the south, and its port budgets (section
9) assume those neighbours. The block uses every layer up to M7 over its whole
area, and its abstract blocks them, so chip wires may cross it on M8 and M9
only.

The partitions stand in one row between a north and a south strip of 11.88 um,
each placed R0 at the offset below (from the top's DEF). The channels between
them are 2.16 um wide.

===========  ===========  ===========
Instance     x (um)       y (um)
===========  ===========  ===========
u_bank0      0.432        11.880
u_bank1      114.480      11.880
u_tracker    228.528      11.880
u_bank2      352.512      11.880
u_bank3      466.560      11.880
===========  ===========  ===========

3 Pins
======

3.1 Top Level
-------------

The signal pins of the top are listed below by edge, as
``scripts/pin_summary.tcl`` reads them from the routed DEF. Positions are
measured along the edge from the lower left corner, from the first pin of a
group to its last.

=====  =====  ===================================  ====  ===================
Edge   Layer  Ports                                Pins  Along the edge (um)
=====  =====  ===================================  ====  ===================
North  M5     fe\_ inputs (fe_valid, fe_pc,        134   256.812 to 309.804
              fe_tage, fe_margin, fe_pred_taken,
              fe_block_id, fe_thread)
North  M5     clk                                  1     289.452
North  M5     fe_conf_valid, fe_conf_high,         9     267.756 to 304.044
              fe_ready
North  M5     fe_prio_order, fe_throttle           12    319.596 to 330.060
South  M5     rn_icount                            32    315.084 to 323.340
East   M4     be\_ ports                           70    4.716 to 11.340
West   M4     ring_in, ring_clk, ring_rst_n,       43    105.612 to 115.884
              rst_n, scan_en, scan_mode, scan_in
West   M4     ring_out, scan_out                   38    7.788 to 11.340
=====  =====  ===================================  ====  ===================

The north edge holds 156 pins, the south edge 32, the east edge 70 and the
west edge 81. The fetch and rename pins lie over the tracker (228.528 to
350.352 um). The back-end pins lie on the east edge in the south strip, and on
the west edge the inputs lie in the north strip and the outputs in the south
strip.

3.2 Partitions
--------------

The partitions' pins face the top's strips. They matter only to a check that
descends into the hierarchy, and are listed below from their routed DEF files.

===========  ==========================  ==========================
Partition    North edge                  South edge
===========  ==========================  ==========================
bce_bank     214 pins on M5              none
bce_tracker  160 on M3, 118 on M5        66 on M3, 36 on M5
===========  ==========================  ==========================

Every bank presents the same pins at the same offsets, because the bank is one
master placed four times without mirroring.

4 Power
=======

4.1 Supply Pins
---------------

The block has one supply net, VDD, and one ground net, VSS, with no power
domains and no switches. The supply pins of each level are the straps of its
top grid layer, as the next table gives from the routed DEF files. The first
strap is measured from the lower left corner of the level, along x for
vertical straps and along y for horizontal ones.

===========  ===  =====  ==========  ======  ==========  ===========  ==========  ==========
Level        Net  Layer  Direction   Straps  Width (um)  Length (um)  First (um)  Pitch (um)
===========  ===  =====  ==========  ======  ==========  ===========  ==========  ==========
dunnart_bce  VDD  M7     vertical    55      0.544       116.388      2.832       10.800
dunnart_bce  VSS  M7     vertical    55      0.544       116.388      2.160       10.800
bce_bank     VDD  M6     horizontal  22      0.288       111.240      1.280       4.320
bce_bank     VSS  M6     horizontal  22      0.288       111.240      0.896       4.320
bce_tracker  VDD  M5     vertical    60      0.120       92.102       0.972       2.160
bce_tracker  VSS  M5     vertical    60      0.120       92.102       0.780       2.160
===========  ===  =====  ==========  ======  ==========  ===========  ==========  ==========

4.2 Joining the Chip Grid
-------------------------

The chip's grid must join every one of the 110 M7 straps of the top, for
example with M8 straps across the block and vias at each crossing. The block's
static drop was computed with each net fed over all of its M7 pins along their
whole length, so its figures hold only when every strap is joined. Inside the
block the top's grid joins the banks' M6 pins from its M7 straps and the
tracker's M5 pins from its M6 straps (Dunnart-BCE Specification, section 9.2).

4.3 Static Drop
---------------

The static drop limit of 2.5% per rail is shared between the levels, because a
partition's drop adds to the top's drop at its supply pins. The shares are
those of the Dunnart-BCE Specification, section 9.2, counted at the SS supply
of 0.63 V. The drop from the chip's bumps to the block's M7 pins is the chip's
own and is not counted in them. The shares and the figures that sign-off
measured on the A-stepping are given below, from the release runs of
release 1.2 (Runs, run 26), with release 1.1's (run 18) in parentheses.

=========  =====  ========  ==================
Level      Share  Drop      Measured
=========  =====  ========  ==================
Top        1.5%   9.45 mV   0.672% (0.673%)
Bank       1.0%   6.3 mV    0.104% (0.105%)
Tracker    1.0%   6.3 mV    0.203% (0.203%)
=========  =====  ========  ==================

4.4 Power
---------

Sign-off computes the power from the sustained workload at TT and adds a fixed
figure for each register file, 1.6 mW for a 128x64 array and 0.9 mW for a
64x64 array (Dunnart-BCE Specification, section 9.2). The arrays count 6.4 mW
in a bank, 1.8 mW in the tracker and 27.4 mW in the block. The power of each
level in the release runs of release 1.2 (Runs, run 26) is given below,
with release 1.1's (run 18) in parentheses. A top run counts each partition
instance with its own run's power, so the top's own power is its figure
less four banks and the tracker.

===========  ==================  =================================
Level        Own power           With partitions
===========  ==================  =================================
bce_bank     17.3 mW (17.3 mW)
bce_tracker  13.9 mW (18.5 mW)
dunnart_bce  4.8 mW (4.7 mW)     87.9 mW (92.5 mW)
===========  ==================  =================================

The tracker's clock gates stop the clock of each block's 28 registers while
no record loads them, which saves a quarter of its power. The bank's gates
hold only its tags, idle counts and configuration, and its counters switch
every cycle.

5 Clocks
========

5.1 Clock Ports
---------------

The block has two clocks, asynchronous to each other, as listed below from the
Dunnart-BCE Specification, section 3.1.

========  ===========  ==========  ==========  ==========================================
Clock     Pin          Functional  Scan shift  Domain
========  ===========  ==========  ==========  ==========================================
clk       north, M5    1071.4 ps   10 ns       lookups, training, tracker, status
ring_clk  west, M4     10 ns       10 ns       register ring, configuration registers
========  ===========  ==========  ==========  ==========================================

clk runs at 933.3 MHz, a third of the 2.8 GHz memory clock. Nothing crosses
between the two domains except through the handshake of the Dunnart-BCE
Specification, section 7.2, so the chip need not relate their phases.

5.2 Latency at the Ports
------------------------

Each level builds its own trees, so the chip's tree ends at the clk and
ring_clk pins of the top. The latency from each pin to the block's registers
is given below for a rising edge with a transition of 20 ps at the pin. The
figures are read from the min_clock_tree_path and max_clock_tree_path arcs of
the A-stepping's hand-off Liberty files of the release 1.2 build (Runs, run
26) by scripts/clock_latency.py (make clock-latency, which writes
build/handoff/clock_latency.txt). The B-stepping's files give the same
figures to the tenth of a picosecond.

===========  ========  ===========  ===========  ===========  ===========
Level        Clock     SS min (ps)  SS max (ps)  FF min (ps)  FF max (ps)
===========  ========  ===========  ===========  ===========  ===========
dunnart_bce  clk       292.7        337.8        175.3        205.1
dunnart_bce  ring_clk  267.0        307.7        168.0        200.0
bce_bank     clk       141.3        168.1        81.8         101.0
bce_bank     ring_clk  73.7         86.1         43.0         49.6
bce_tracker  clk       194.9        233.1        118.4        140.0
bce_tracker  ring_clk  124.0        136.3        79.7         90.2
===========  ========  ===========  ===========  ===========  ===========

Release 1.1's files gave 274.9 to 318.4 ps at SS on the top's clk. The
tracker's spread between its min and max arcs at SS is now the widest, 38.2
ps against 19.8 ps in release 1.1, with its 128 clock gates in the tree
(section 5.3). The flat skew from the top's registers to the partitions'
registers stays within 50 ps, at most 36.9 ps over all five partitions in
the release 1.3 build (Runs, run 27).

The port budgets of section 9 count from the mean clock arrival at the block's
own registers, not from the clk pin. The hand-off constraints give every port
delay with a reference pin at the register nearest that mean. The chip's tree
must therefore deliver clk to the block's pin early by the block's insertion
delay, as it does for any register, so that the neighbours' registers and the
block's registers are clocked together.

5.3 Clock Gates
---------------

Registers that load together on one enable take their clock from an
integrated clock gate (ICGx1) behind the wrapper bce_clock_gate, with the
test enable driven by scan_en, so that every gated register shifts in scan
mode. The gates are listed below by level. They are inside the partitions,
and the chip sees only their effect on power and latency.

===========  =====  ===========================================================
Level        Gates  Gated registers
===========  =====  ===========================================================
bce_bank     45     read and write clocks of the four arrays (8), WCB tags and
                    idle counts of the 16 entries (32), five configuration
                    registers of the ring node (5)
bce_tracker  132    read and write clocks of the two arrays (4), thread,
                    sequence number, checkpoint and predicted directions of
                    each of the 128 blocks (128)
dunnart_bce  0
===========  =====  ===========================================================

6 Resets
========

Each clock has its own active-low reset, asserted asynchronously and released
through a two-stage synchronizer in the top (Dunnart-BCE Specification,
section 3.2). The reset ports are listed below.

==========  ===========  ===============  ==================================================
Port        Pin          Clock            Release
==========  ===========  ===============  ==================================================
rst_n       west, M4     clk              logic runs from the fourth clk edge after the
                                          first edge that samples rst_n high
ring_rst_n  west, M4     ring_clk         logic runs from the fourth ring_clk edge after
                                          the first edge that samples ring_rst_n high
==========  ===========  ===============  ==================================================

A reset must be held low for at least three edges of its own clock, with that
clock running. The raw reset ports reach only their synchronizers, so the
constraints bound them by one period of their own clock and give them no hold
check. After a core reset fe_ready rises between 128 and 400 clk cycles after
the logic leaves reset, once the counter table is cleared and the
configuration has crossed from the ring. Lookups and back-end events are
accepted only while fe_ready is 1 (Dunnart-BCE Interface, section 6.1). While
scan_mode is 1 the synchronizers are bypassed, so the tester must hold both
resets steady while shifting.

7 Modes and Scan
================

7.1 Modes
---------

The block has two modes, set by two west-edge inputs as the next table shows.

=====  =======  =========  ======================================================
Mode   scan_en  scan_mode  Clocks
=====  =======  =========  ======================================================
func   0        0          clk at 1071.4 ps, ring_clk at 10 ns
shift  1        1          both at 10 ns from the tester
=====  =======  =========  ======================================================

Every clock gate has its test enable driven by scan_en, so every register
shifts in shift mode.

7.2 Scan Chains
---------------

The block is fully scanned with 22 chains, on scan_in[21:0] and scan_out[21:0]
at the west edge. A chain never mixes clocks. Each chain passes a plain
register of its clock next to each of its two pins, so it is two stages longer
at the pins than its scan flip-flops. The lengths below count the flip-flops
that the scan stitching reported (``2_place_scan.rpt`` of each level's
A-stepping build of release 1.3, Runs, run 27) plus those two registers.

==========  =========================  ========  ===========  ===============
Chains      Partition                  Clock     Scan flops   Length at pins
==========  =========================  ========  ===========  ===============
4p+0, 4p+1  bank p (p = 0 to 3)        clk       794          796
4p+2        bank p                     clk       793          795
4p+3        bank p                     ring_clk  158          160
16, 17      tracker                    clk       1,847        1,849
18          tracker                    clk       1,846        1,848
19          tracker                    ring_clk  178          180
20          top                        clk       1,218        1,220
21          top                        ring_clk  45           47
==========  =========================  ========  ===========  ===============

Gated flip-flops (section 5.3) are on the chains like the others, since
every clock gate passes the clock while scan_en is high. The longest chain
takes 1,849 shift cycles at 10 ns. The scan ports are timed
in shift mode with 2 ns of external delay on each side (section 9).

8 Register Ring
===============

The register ring (Dunnart-BCE Specification, section 7.1) is a 16-bit bus on
ring_clk. It enters at ring_in on the west edge, passes six nodes of one
register each (top, u_bank0, u_bank1, u_tracker, u_bank2, u_bank3) and leaves
at ring_out on the same edge. A word sampled at ring_in at ring edge k leaves
ring_out after edge k+5. The chip connects ring_in to the previous node of its
own ring and ring_out to the next, both registered inside the block, and sends
0x0000 when idle. The word format and the register map are given in the
Dunnart-BCE Interface, section 4.

9 Timing Budgets
================

The budgets at the top's ports are listed below, as the top's constraints give
them (``constraints/dunnart_bce.sdc`` and ``dunnart_bce_shift.sdc``). They are
measured from the mean clock arrival at the block's registers, with a minimum
delay of 0 on every port, and are the same for both revisions.

=================================  ========  ===========  ============
Ports                              Clock     Input delay  Output delay
=================================  ========  ===========  ============
fe\_ inputs                        clk       430 ps
rn_icount                          clk       430 ps
be\_ inputs                        clk       590 ps
fe\_ outputs                       clk                    480 ps
ring_in, ring_out                  ring_clk  4 ns         4 ns
scan_en, scan_mode (func)          clk       430 ps
scan_in, scan_out (func)           chain's   430 ps       480 ps
All ports (shift)                  own       2 ns         2 ns
=================================  ========  ===========  ============

The constraints drive every input from a BUFx2_ASAP7_75t_R and load every
output with 5 fF. The raw resets are bounded by one period of their own clock
(section 6). rn_icount goes straight to the tracker's registers, and
fe_prio_order and fe_throttle come straight from them, across the 11.88 um
strip and a port buffer. Sign-off's worst hold slack at the top, +11.4 ps at
FF, lies on the input fe_block_id[0] (Runs, run 18).

The budgets inside the block are given in the Dunnart-BCE Specification,
sections 10.2 and 10.3. Timing uses 5% OCV on cells and nets, and uncertainty
of 30 ps for setup and 5 ps for hold (10 ps at the B-stepping).

10 Views
========

10.1 Files
----------

``make handoff`` writes the views of both revisions from their routed
databases, ``make handoff-a`` and ``make handoff-b`` one revision each. Each
revision has a folder of its own, ``build/handoff/a`` and ``build/handoff/b``
(set ``HANDOFF_ROOT`` to write them elsewhere), with the files below for each
level (LEVEL is dunnart_bce, bce_bank or bce_tracker).

=========================  ====================================================
File                       Contents
=========================  ====================================================
``LEVEL.gds``              the level's GDS, a copy of its final layout
``LEVEL.lef``              abstract, every layer in use blocked over the die
``LEVEL_slow.lib``,        timing at SS (0.63 V, 100 C) and FF
``LEVEL_fast.lib``
``LEVEL.v``                netlist without power pins, fill, decap and taps
``LEVEL_slow.spef``,       parasitics of the routed layout
``LEVEL_typical.spef``,
``LEVEL_fast.spef``
``LEVEL_func.sdc``,        constraints of the functional and the scan shift
``LEVEL_shift.sdc``        mode
``files.sha256``           SHA-256 of every file above
=========================  ====================================================

``sha256sum -c files.sha256`` in a revision's folder checks the files against
the list.

10.2 How They Are Made
----------------------

Every view is written from the revision's routed database
(``build/LEVEL/final.odb``, and ``build/b/LEVEL/final.odb`` for the
B-stepping) by ``flow/handoff.tcl``, except the SPEF files, which
``scripts/extract_spef.tcl`` writes. The rules stand in ``tools/handoff.mk``.
Each rule depends on the databases and constraints it reads, so it runs again
when they change, and a rule fails when its view is not written or does not
name its level. The file list fails when any file is missing or empty.

* Each Liberty file is written in a session of its own, with one corner
  loaded, because with both corners loaded the fast view takes the slow
  clock-to-output. The session reads the revision's functional constraints
  as the layout flow does, with the scan controls free, and without
  ``set_driving_cell``, which would otherwise be counted into every arc. The
  views' arcs and checks carry the constraints' 5% OCV and the 10% derate of
  the register files, and their clock tree paths do not. The top's views
  read the partitions' views of the same revision (``build/LEVEL/views`` or
  ``build/b/LEVEL/views``).
* The timing model leaves out exceptions that name a -to or -through point.
  Of the constraints' exceptions only one reaches a port, the waived hold of
  scan_en and scan_mode into the ring_clk registers, so the views keep that
  hold check although the constraints do not ask for it.
* The constraints are written from the timer by ``write_sdc``, not copied,
  with the port budgets resolved against the layout's clock arrival. The
  functional file holds scan_en and scan_mode at 0, as sign-off does.
* The abstract and the netlist are written in the slow session. The netlist
  leaves out power pins.
* The GDS is the merge of the level's layout with the cells' layouts. The
  register files have no layout in the kit and stay empty cells, and the
  top's GDS holds the partitions' own GDS.
* The kit has one extraction corner, so the three SPEF files of a level
  carry the same parasitics. They differ only in the last digit and the
  order of a few values.

In both revisions the partitions' Liberty files equal, byte for byte, the
views that the top's layout flow read (``build/LEVEL/views`` and
``build/b/LEVEL/views``), and every netlist equals the one that the flow
wrote.

11 B-Stepping
=============

The B-stepping is the A-stepping's routed database after an ECO script that
sizes cells, swaps their threshold voltage and inserts buffers. The clock
tree, macros, outlines, pins and power grid are frozen, and sign-off checks
the clock tree, placement, pins and outline against the A-stepping's DEF. What
differs for integration is listed below.

==============================  ==========================  ==========================
Item                            A-stepping                  B-stepping
==============================  ==========================  ==========================
Hold uncertainty                5 ps                        10 ps
Maximum transition, signal      200 ps                      150 ps
nets
Constraints                     ``constraints/LEVEL.sdc``,  ``constraints/LEVEL_b.sdc``,
                                ``LEVEL_shift.sdc``         ``LEVEL_b_shift.sdc``
Routed databases                ``build/LEVEL``             ``build/b/LEVEL``
Hand-off views                  ``build/handoff/a``         ``build/handoff/b``
Outline, pins, power grid,      as section 2 to 5           unchanged
clock tree, macros
==============================  ==========================  ==========================

The ECO may add or move at most 4% of each partition's instances (cells,
ties and macros). The table below gives the budgets of the Dunnart-BCE
Specification, section 11.1, and the changes that the ECO made in
release 1.3 (Runs, run 27).

===========  ========  =======  =======  ==========  =====  ==========
Level        Budget    Added    Resized  Vt swapped  Moved  Share of
                                                            instances
===========  ========  =======  =======  ==========  =====  ==========
bce_bank     1,281     0        0        0           0      0%
bce_tracker  1,370     6        3        1           0      0.03%
dunnart_bce  397       0        0        0           0      0%
===========  ========  =======  =======  ==========  =====  ==========

No level has a hold endpoint below zero at 10 ps before the ECO, and no pin
is above 150 ps, so every change mends a transition above 147 ps, the limit
less the ECO's margin of 2%. In the tracker 22 pins were above 147 ps, and
the ECO added six buffers, resized three cells and swapped one. No cell
moved. The bank and the top have no pin above 147 ps, so the ECO leaves
them as routed, and the B top differs from the A top only in the partitions
that it places. After the ECO the B levels keep +10.9 ps (bank), +8.7 ps
(tracker) and +8.5 ps (top) of hold at 10 ps uncertainty in the layout
flow's timing (Runs, run 27). In the sign-off command's timing of release
1.2 the B top kept +8.1 ps (Runs, run 26).

Because every bank is one master, the bank's counts hold for each of its four
instances.

12 Estimates
============

The register files have a typical-only timing view, which serves every corner.
The constraints derate the view's delays and its setup and hold checks by 10%
(Dunnart-BCE Specification, section 10.1), so its clock-to-output of 218 ps is
timed as 240 ps and its setup and hold of 50 ps as 55 ps. Every figure on a
path into or out of a register file rests on that view and is an estimate.
That holds for the partitions' Liberty arcs that pass through an array, and
for the block's timing as well.

The power of section 4.4 and the static drop of section 4.3 rest on the same
views and on the fixed figures added for the arrays, and are estimates. The
chip's own power and drop budgets should keep a margin for them.

The register files have no layout, so their cells in the GDS are empty and DRC
and LVS of the block cover everything but the arrays.
