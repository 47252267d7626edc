..
   ---------------------------------------------------------------------------
   layout.rst
   Layout stages, settings and routed results
   ---------------------------------------------------------------------------

===================
Dunnart-BCE Layout
===================

1 Flow
======

Each level is laid out by the same Tcl stages, with the level's own values in
``flow/settings/LEVEL.tcl``. Every stage starts from the database that the
stage before it saved, and saves its own database and DEF, so a change of
settings reruns only the stages behind it. The bank and the tracker are laid
out first. Their routed views then stand for them at the top.

The stages and their files are listed below.

=====================  ==================  ==========================  ==========================
Stage                  Script              Output in ``build/LEVEL``   Make target
=====================  ==================  ==========================  ==========================
Floorplan, grid, scan  ``floorplan.tcl``   ``1_floorplan``             ``floorplan-LEVEL``
Placement, stitching   ``place.tcl``       ``2_1_global``,             ``global-LEVEL``,
                                           ``2_place``                 ``place-LEVEL``
Clock trees, repair    ``cts.tcl``         ``3_cts``                   ``cts-LEVEL``
Routing                ``route.tcl``       ``4_route``                 ``route-LEVEL``
Fill, final layout     ``finish.tcl``      ``final.{odb,def,v}``       ``finish-LEVEL``
GDS                    ``stream_gds.py``   ``final.gds``               ``finish-LEVEL``
Partition views        ``views.tcl``       ``views/``                  ``views-PART``
=====================  ==================  ==========================  ==========================

Timing-driven global placement repairs slew twice while the cells are
still spreading. The partitions keep none of those repairs
(``place_kept_repairs 0``), because the repair after placement mends the
same nets with fewer and larger buffers. The top keeps them, because without
them the repair on global routes adds more (Runs, run 23).

From the clock tree on, a stage loads the slow (SS) and the fast (FF) corner
together. Setup is repaired at SS, and hold at both corners. The tools that
run each stage are named in ``tools/README.rst``.

2 Outline
=========

The outline is computed in ``flow/settings/outline.tcl`` from each
partition's synthesized cell count. Each synthesized cell is taken at the
routed cell area per synthesized cell of the last routed trial, which
includes scan, port buffers, the tree, hold buffers and repair. The inputs,
from the first routed trial of the area-recovery RTL, are given below.

=======  ================  ==============  ===========  ===========
Level    Synthesized       Routed area     Macros       Routed
         cells             per cell        (um2)        utilization
=======  ================  ==============  ===========  ===========
Bank     26,630            0.1633 um2      1,123.6      54%
Tracker  28,552            0.1841 um2      468.2        52%
=======  ================  ==============  ===========  ===========

Taps take another 0.33% of each core. The core area of a partition is its
cell and macro area divided by its utilization less that share: 10,196 um2
in a bank and 11,079 um2 in the tracker. All partitions share one height.
With a core height h, the top is (4 x 10,196 + 11,079) / h + 14.90 um wide,
counting 0.54 um core margins on every partition side, four 2.16 um channels
and 0.432 um at each end. It is h + 24.84 um high, counting the margins and
the two 11.88 um strips. For a top 5 times as wide as it is high the
quadratic gives h = 91.50 um. The height of release 1.1, 92.070 um of core,
two rows more, is kept, so that the bank's register-file columns and pin
plan stay as they are.

The resulting sizes are given below. Widths are rounded up to 0.432 um, a
multiple of both the site (0.054 um) and the M5 track pitch (0.048 um), so
that partitions side by side keep their pins on the top's tracks.

=========  =====================  =====================
Level      Outline (um)           Core (um)
=========  =====================  =====================
Bank       111.888 x 93.150       110.808 x 92.070
Tracker    121.824 x 93.150       120.744 x 92.070
Top        578.880 x 116.910      578.016 x 116.370
=========  =====================  =====================

The top is 4.95 times as wide as it is high. The floorplan check holds the
placed layout of a partition within 4 points of its target divided by the
growth from placement to routing that the trial measured (0.2% in the bank,
1.6% in the tracker).

3 Clock Trees
=============

Every level builds its trees from its clk pin at the centre of its north edge.
Clock wires are estimated as M5 wires, and the tree uses LVT buffers of drive
4, 8 and 12 with a BUFx12f root. The tree builder is held to 40 ps of skew,
its own and a reserve for routing together.

The SRAM clock pins hang below the clock gates of the array wrappers, which
are sinks of the register tree, so no SRAM sits on a separate macro tree. The
tree starts each gate early by the gate's own delay, so the SRAM pins are
clocked with the registers.

The partitions' timing views carry their insertion delay as clock tree paths.
The top's tree takes it into account and reaches each partition pin early by
that delay. The ring_clk trees are small, with two levels in a partition.

After the tree the constraints are read again, so that the port budgets count
from the mean clock arrival at the registers, and the tree is timed as built.

4 Timing Margins
================

Hold is repaired with a margin beyond the 5 ps hold uncertainty of the
constraints. The B-stepping raises that uncertainty to 10 ps, and timing
across the hierarchy loses a few ps of hold inside a partition. The margins
are given below.

==========  ===========  ============================================
Level       Hold margin  Reason
==========  ===========  ============================================
Partitions  15 ps        5 ps for the B-stepping, about 6 ps lost to
                         extraction after detailed routing, the rest
                         for timing across the hierarchy
Top         10 ps        5 ps for the B-stepping, 5 ps for extraction
==========  ===========  ============================================

In both partitions every scan port lies at the west end of the north edge, so
one end of each chain is a wire across the partition. Each chain therefore
starts at the flop nearest its scan_in pin (``scan_order from_input``), and
the long wire runs to scan_out. From scan_in it would be a hold path from a
port at a minimum input delay of 0, on which the estimated parasitics that
hold repair sees put about twice the routed capacitance (Runs, run 22).

Every top input has a minimum input delay of 0 from the mean clock arrival,
and its register needs about 26 ps of hold at SS. Hold repair at the top is
therefore allowed 30% of the top's instances in new cells. It used 578
buffers, which take 4.4% of the top's cell area, under the 10% allowed.

5 Scan Port Registers
=====================

At the top, every one of the 22 chains passes a plain register next to each
of its two pins on the west edge. They are inserted by the scan step after
stitching. A chain's partition end can lie 560 um from its pins, and the SDFH
scan input stays timed in functional mode, because the kit's Liberty gives SI
an unconditional setup and hold arc beside the arcs that depend on SE.
Without the registers both paths would cross the die at the clock period.

The registers are listed below.

=======================  ===========================  ===================================
Instance                 D                            QN
=======================  ===========================  ===================================
``scan_in_register_N``   ``scan_in[N]``               first scan input of chain N
``scan_out_register_N``  last flop or partition pin   ``scan_out[N]``
                         of chain N
=======================  ===========================  ===================================

Each is a DFFHQN clocked by its chain's clock: clk for chains 4p to 4p+2 and
20, ring_clk for chains 4p+3 and 21. Every chain is two cycles longer at the
top than inside its partition, and its polarity is unchanged by them. The
floorplan check requires each register within 20 um of its pin.

6 Routing
=========

The routing layers and the share of each layer held back from global routing
are given below.

=======  ======  ====  ====  ====  ====  ====  ====
Level    Layers  M2    M3    M4    M5    M6    M7
=======  ======  ====  ====  ====  ====  ====  ====
Bank     M2-M6   0.50  0.30  0.25  0.25  0.25
Tracker  M2-M5   0.50  0.30  0.25  0.25
Top      M2-M7   0.50  0.30  0.25  0.25  0.25  0.25
=======  ======  ====  ====  ====  ====  ====  ====

The register files' pins lie on M4 along one edge, 0.024 um from the arrays'
own M4 supply stripes. Reached by a via from M5, they break M4 spacing. The
floorplan therefore blocks M5 for 0.2 um on both sides of each array's pin
edge, and the router reaches the pins on M4 alone. The blockages are removed
after detailed routing.

At the top, one empty row lies between each strip and the die edge, so that
the pins on the north and south edges keep clear of the outer rail's vias.
The strips stay 11.88 um from partition to die edge.

Every switching port of a level gets a buffer of its own before timing
repair. The kit has no antenna rules, so the antenna check after global and
detailed routing finds nothing.

7 Final Layout
==============

Fill and decap cells of all three threshold voltages close every gap, decap
first. The router then checks the layout again. The final netlist leaves out
fill, decap and taps, which have no pins.

KLayout merges the final DEF with the cells' GDS, using the platform's DEF
layer map. The register files have no layout in the kit and stay empty cells.
At the top the partitions' own ``final.gds`` fill their cells. The merge
fails on any other cell without layout.

Each partition's abstract LEF and its Liberty views (SS, TT and FF) are
written from the routed layout with extracted wires, one corner a session,
from its constraints without ``set_driving_cell``.

8 Results
=========

The figures below come from the routed and extracted layout of each level of
release 1.3 (Runs, run 27). Setup is the worst over SS and FF, hold the
worst over both, both from the layout flow's own timing at 5 ps of hold
uncertainty. Paths into and out of the SRAMs rest on their typical-only
views and are estimates. Release 1.2's figures are given beside them.

===================  ==================  =====================  =================
Figure               Bank (release 1.2)  Tracker (release 1.2)  Top (release 1.2)
===================  ==================  =====================  =================
Cells                31,762 (30,274)     34,078 (33,385)        9,931 (9,990)
Cell area (um2)      4,331.0 (4,353.3)   5,206.8 (5,253.5)      1,210.8 (1,205.2)
Utilization          53.8% (54.0%)       51.4% (51.8%)          partitions
Setup WNS (ps)       +31.9 (+11.8)       +31.4 (+23.1)          +124.3 (+145.2)
Setup TNS (ps)       0 (0)               0 (0)                  0 (0)
Worst hold (ps)      +15.9 (+13.4)       +13.7 (+12.6)          +13.5 (+14.9)
Hold buffer area     0.92% (0.77%)       2.64% (2.32%)          5.99% (7.82%)
SLVT share of cells  0.50% (0.45%)       0.36% (0.30%)          0.0% (0.0%)
Router violations    0 (0)               0 (0)                  0 (0)
===================  ==================  =====================  =================

The register files' setup and hold checks take the 10% derate of their
typical-only views, and the partitions' repair adds 1,527 setup buffers in
the bank and 1,007 in the tracker, where release 1.2's added none (Runs,
run 27). The tracker's hold buffers rose
with its 128 clock gates, whose flip-flops are clocked about 28 ps early at
FF (Dunnart-BCE Specification, section 2.4). The clock latency of each
level at its clock pins is given in the Dunnart-BCE Integration Datasheet,
section 5.2, and sign-off's figures for the same layouts are in run 27.
