=============================================================
Run 22: B-Stepping Uncertainty Binding and Tracker Hold Paths
=============================================================

The B configurations gave every clock a hold uncertainty of 10 ps in
``[[timing.clock]]`` entries of their own, after the locked limits' entries
of 5 ps that they include. The sign-off command binds, for each clock and
mode, the first entry that matches, so the B entries might bind nothing.
This run shows which entry binds, and names the paths behind the tracker's
thin hold slack of release 1.1 (+0.9 ps for the B tracker at FF, +1.0 ps in
the flat timing with the B constraints).

1 Uncertainty Binding
=====================

1.1 Test
--------

Scratch copies of ``constraints/bce_tracker_b.sdc`` and
``bce_tracker_b_shift.sdc`` set a hold uncertainty of 6 ps instead of 10 ps,
and a scratch copy of ``signoff/bce_tracker_b.toml`` named them, with its
three clock entries of 10 ps unchanged. The sign-off command ran only its
sdc check on the B tracker of release 1.1, once on the scratch
configuration and once on the unchanged one, each into its own folder
(SCRATCH is a folder of the build, and the copies are not committed)::

    signoff run SCRATCH/bce_tracker_b6.toml --only sdc -j 4 -v --out SCRATCH/run_b6
    signoff run signoff/bce_tracker_b.toml  --only sdc -j 4 -v --out SCRATCH/run_b10

The scratch run read the 6 ps (``set_clock_uncertainty -hold 0.006000 clk``
in its effective constraints, and a clock uncertainty of 0.0060 in every
hold path) and passed the item that judges the uncertainty::

    PASS  sdc          23 of 23 items passed, 2384 s
            pass uncertainty/func: holds at 3 corners
            pass uncertainty/shift: holds at 3 corners
    SIGNOFF PARTIAL bce_tracker_b6 (not signed off): 1 passed; ...

The unchanged configuration passed in the same way (``PASS  sdc  23 of 23
items passed, 2462 s``, both uncertainty items passing).

A third run took a scratch copy of the top's B configuration of release
1.1, with its three clock entries of 10 ps, and named constraints at 4 ps
of hold uncertainty, below the locked 5 ps, to show that the item judges
hold uncertainty at all::

    signoff run SCRATCH/dunnart_bce_b4.toml --only sdc -j 4 -v --out SCRATCH/run_top_b4

It failed both uncertainty items, and names the bound that binds::

    FAIL  sdc          21 of 23 items passed, 151 s
            fail uncertainty/func: clk hold, ring_clk hold: 0.004 ns (above 0 and at least 0.005)
            fail uncertainty/shift: clk hold, ring_clk hold: 0.004 ns (above 0 and at least 0.005)
    SIGNOFF FAIL dunnart_bce_b4 (not signed off): 0 passed; failed: sdc; ...

1.2 Verdict
-----------

The clock entries of 10 ps in the B configurations were inert. A B
constraint set at 6 ps passes beside them, and one at 4 ps fails against
0.005 ns, so the entry that binds is the locked one of 5 ps, and only the B
SDCs hold a B level to 10 ps. The entries were removed from
``bce_bank_b.toml``, ``bce_tracker_b.toml`` and ``dunnart_bce_b.toml``,
whose comments now say that the B SDCs carry both B rules. ``signoff validate`` accepts all six configurations. The README's
open item and the specification, section 11.1, no longer say that the B
configurations give the clocks 10 ps. The own B-stepping count still sets
10 ps itself and checks every endpoint and pin of the B layouts.

2 Tracker Hold Paths
====================

2.1 Paths
---------

The worst hold endpoints at FF in the sign-off runs of release 1.1 are
listed below. The func and shift reports name the same paths with the same
slack, because the kit's SDFH flops time their scan input in both modes, so
one table serves both modes.

===================================  ==============================  ======  ======  ==============================
Endpoint                             Start point                     B       A       Cause
===================================  ==============================  ======  ======  ==============================
u_checkpoint.history[774] (SI)       port scan_in[0]                 +0.9    +6.2    port at a minimum input delay
                                                                                     of 0 into the first flop of
                                                                                     chain 0, 111 um away
u_checkpoint.history[1213] (SI)      u_retire.up_valid[2] (QN)       +9.0    +14.0   register straight into a scan
                                                                                     input
u_payload1.u_array (wdata_in[20])    u_record.index_q[47]            +9.9    +14.9   SRAM input, 10% derate
u_record.allocation[13] (SI)         u_flush.taken_q                 +10.1   +15.1   register into a scan input
u_payload1.u_array (wdata_in)        u_retire.queue_block[5]         +10.3   +15.3   SRAM input, 10% derate
===================================  ==============================  ======  ======  ==============================

At SS the same port path is the worst (+13.1 ps B, +17.5 ps A), and the
next ones are scan inputs fed by u_blocks.block_thread flops (+35.7 ps B).
Every endpoint but the first lies at the repair margin of 15 ps, less the
5 ps that the B-stepping adds.

The flat figure of +1.0 ps is not in the tracker. The flat session of the
B layouts at FF, run again with a report of its worst endpoints, gives:

==========  ======  ==============================================================
Level       Slack   Path
==========  ======  ==============================================================
top         +1.0    fe_tage[3] to u_input.tage_reg[3], then fe_block_id[0], [2]
u_tracker   +9.2    u_retire.up_valid[2] (QN) to u_checkpoint.history[1213] (SI)
u_bank0-3   +10.3   u_wcb.entry_tag[100] (QN) to u_wcb.entry_tag[90] (SI)
==========  ======  ==============================================================

In the flat session the tracker's scan_in[0] is driven by the top's scan
input register, so the port path of the partition's own run does not arise
there. The top's fe\_ inputs are its own worst hold paths in its sign-off
run as well (+6.4 ps at 10 ps). They were not analysed further here.

2.2 Cause
---------

The scan step stitches each chain in bands and takes, of the four ways to
walk its group, the one with the shortest wires to its two scan ports. In
the tracker every scan port lies at the west end of the north edge, so the
two directions cost about the same, and the first, from the south edge
upwards, was taken for all four chains. The wire from scan_in[0] therefore
runs 111 um to u_checkpoint.history[774] at the south edge, through one
input buffer.

Hold is repaired before detailed routing, on estimated parasitics, with a
margin of 15 ps in the tracker's settings (``hold_margin``). The
estimate gives this wire about twice its routed capacitance. Timing the
routed A tracker of release 1.1 both ways, at FF::

    placement estimate   input6257/Y  19.6 fF  wire 28.4 ps   slack  +35.1 ps
    extracted            input6257/Y   9.9 fF  wire 12.8 ps   slack   +5.1 ps

Repair saw the path well above its margin and left it with a BUFx2, and
the capture flop's clock arrives 20 ps after the mean arrival from which
the input delay counts. Internal paths are short, and lost only about
1 ps to extraction. The flow reads only the functional constraints, with
the scan controls free, but the shift paths are the same paths, so no
shift-mode repair is missing.

2.3 Fix
-------

``flow/scan.tcl`` takes a setting ``scan_order``. With ``from_input``, a
chain starts at the walk whose first flop lies nearest its scan_in pin, and
the wire to scan_out only breaks a tie. The tracker's settings select it, so
the long wire of each chain runs to scan_out, whose hold the last flop's
clock-to-output covers. The bank and the top keep the old order, which
leaves their layouts and the bank's failing scan-shift case as they are.
The chains keep their flops and lengths, in reverse order.

The tracker was laid out again from release 1.1's synthesized netlist with
the change (``make build/bce_tracker/final.odb``, 4 threads). Its floorplan
DEF has the hash of release 1.1's, and the floorplan and scan check passed
on the new placement. The stitching report now reads::

    0      clk          1932  u_record.index_q\[32\]$_DFF_P_ ... u_checkpoint.history\[774\]$_DFFE_PP_

2.4 Results
-----------

The next table gives the worst hold slack of the routed tracker before
(release 1.1) and after, timed with extraction in a session of the
layout's own timer on each final database, with each mode's constraints as
sign-off reads them. The B columns time the A layout with the B
constraints, before any ECO.

=============================  ==========  ==========  ==========  ==========
Figure                         A before    A after     B before    B after
=============================  ==========  ==========  ==========  ==========
Hold at SS, func and shift     +19.2 ps    +36.7 ps    +14.2 ps    +31.7 ps
Hold at FF, func and shift     +5.3 ps     +11.3 ps    +0.3 ps     +6.3 ps
scan_in[0] path at FF          +5.3 ps     +16.1 ps    +0.3 ps     +11.1 ps
scan_out[0] path at FF         +55.4 ps    +83.6 ps    +50.4 ps    +78.6 ps
=============================  ==========  ==========  ==========  ==========

The worst endpoint after the change is the port path rec_epoch[2] to
u_record.epoch_q[2] at FF and fl_thread[0] to u_flush.thread_q[0] at SS.
The stage summaries of the flow compare as follows.

===================  ============  ============
Figure               Release 1.1   After
===================  ============  ============
Setup, finish        +36.6 ps      +41.7 ps
Hold, route          +4.9 ps       +13.5 ps
Hold, finish         +5.3 ps       +11.3 ps
Cells                38,898        38,475
Hold buffer area     0.9%          0.8%
Utilization          51.2%         51.1%
Router markers       0             0
Congestion total     3,876         2,507
===================  ============  ============

The session's figures lie about 1 ps below sign-off's on the old layout
(+5.3 against +6.2 ps at FF).

3 Not Run
=========

The sign-off command did not run on the new tracker layout, and the ECO,
the B layout, the top and the own checks were not rebuilt on it, so its
figures are the layout's own. The change takes effect at the next A
layout, with the ECO and the sign-off of both revisions after it. The
binding test ran the sdc check alone, on the B tracker and the B top of
release 1.1, and not on the bank, which includes its limits in the same
way. The top's flat hold of +1.0 ps with the B constraints stays as it
was.
