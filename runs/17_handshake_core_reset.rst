====================================================================
Run 17: Handshake Through a Core Reset, Top Proof and Buffer Sweep
====================================================================

The strict crossing check failed on the core reset run (run 14), and the
interface document listed a status read during a core reset as an open
item. The RTL of bce_cfg_xfer was changed for it, after the freeze, and
every level was built again to GDS at commit e4e6d0f (``make -j3 layouts``,
6 minutes 48 seconds). The testbench ran in Verilator and in the four-state
simulator, and the sign-off command ran its structure, crossing,
equivalence and slack checks on the new layouts.

1 Handshake Through a Core Reset
================================

1.1 Cause
---------

A core reset cleared the held status word and the acknowledge of each
handshake at a clk edge that the ring side does not see. The ring captures
the held word when the synchronized acknowledge equals its request, and a
clear that fell within two ring_clk edges of that capture reached the
status copy while it changed. A reset that cleared an acknowledge not yet
seen by the ring could also let the core answer the same request twice, so
that the second load came close to the ring's capture even with the held
word left alone.

1.2 Fix
-------

The acknowledge is now the request after its synchronizer and one more
flip-flop, with no reset, and the held status word loads only when the
acknowledge changes, in or out of a core reset. The handshake therefore
goes on through a core reset. The status counters are cleared by the reset,
so the cleared counts reach the ring in an ordinary transfer. The core copy
of the configuration still loads only outside the reset, and cfg_valid
still falls with it. On the ring side, the first round after a ring reset
starts a transfer without ending one, so it takes no status (a flip-flop
``started``). A status read then returns 0 until the first whole transfer,
as the interface document, section 6.3, states. Before the change that
round copied whatever the held word held.

The crossing check now reports every change of a held word at the two edges
of the receiving clock before its capture, with no allowance at a core
reset, in every run of the make rules. A copy of the handshake whose core
reset clears the held status word and the acknowledge again
(``tests/cases/crossing/status_reset_clear.sed``, ``make
sim-crossing-reset-bad``) must fail the check, and CI runs it.

1.3 Results
-----------

The results of the crossing check and of the bench before and after the
change are listed below.

====================================  ====================  ====================
Run                                   Before                After
====================================  ====================  ====================
core reset run, strict check          failed (run 14)       passed, 0 reports
bad case, core reset run              n/a                   16 reports, failed
every bench run (Verilator)           11 of 11 passed       11 of 11 passed
16 workload seeds                     16 passed             16 passed, no drops
four-state runs: core_reset,          passed                passed
ring_reset, workload
four-state reset check (reset-x)      passed                passed
====================================  ====================  ====================

The first report of the bad case, at u_bank0::

    status_held 0000000000000000 captured at 1447497, held 000000a60000000a
    and 000000a60000000a at the two ring_clk edges before

The sign-off command's structure, design, crossing, equivalence and rtl
checks passed on the bank at the new RTL, and its slack check gave the
figures below (``--only``, worst over SS, TT and FF in both modes, 5 ps of
hold uncertainty).

=============  ==========  ==========  ==========  ==========
Level          Setup       Hold        Setup       Hold
               run 16      run 16      run 17      run 17
=============  ==========  ==========  ==========  ==========
bce_bank       +60.7 ps    +10.3 ps    +56.3 ps    +14.5 ps
bce_tracker    +45.0 ps    +13.0 ps    +49.9 ps    +6.2 ps
dunnart_bce    +161.6 ps   +7.7 ps     +139.6 ps   +11.4 ps
=============  ==========  ==========  ==========  ==========

Every level keeps the 5 ps of hold slack that the B-stepping needs
(Dunnart-BCE Specification, section 11.1), the tracker by the narrowest
margin. Its worst hold path runs from the port scan_in[0] to a scan input
in shift mode. The top's setup slack moved by 22 ps, more than the record
check's 2% of the period, so the figures of every configuration were
recorded again from these layouts before the release.

The stage summaries of the new build are listed in the runs index (make-7).
The tracker has 291 fewer cells, because its status word no longer has a
reset. The bank's count is unchanged. No level had a hold endpoint below
zero at the B-stepping's 10 ps before the ECO. The bank had 7 pins and the
tracker 13 above 150 ps, and the ECO added 1 buffer and swapped 1 cell in
the bank, and added 3 buffers, resized 3 cells and swapped 1 in the
tracker. The top needed no change. The B tracker's hold slack in the stage
summary is +0.3 ps at 10 ps of uncertainty.

2 Equivalence of the Top
========================

The equivalence checker proves the routed top of each revision equal to
the top's RTL, with the four banks and the tracker as boxes compared at
their pins (make equiv-dunnart_bce, equiv-b-dunnart_bce, in the own checks
of each revision). In the layout each partition's scan inputs are fed from
the scan port register of its chain, where the RTL wires them to the ports.
A partition reads them only while scan_en is high, and the job holds
scan_en and scan_mode low, so these pins are tied low in both copies.
Every other partition pin is compared. The scan outputs are compared on
neither side, as in the partitions' jobs. A copy of the routed top with one
AND2 of the hash logic made an OR2 must fail (make equiv-bad-dunnart_bce).

=================================  ===============  ========
Job                                Verdict          Time
=================================  ===============  ========
equiv-dunnart_bce (A netlist)      EQUIVALENT       12 s
equiv-b-dunnart_bce (B netlist)    EQUIVALENT       11 s
equiv-bad-dunnart_bce              NOT-EQUIVALENT   11 s
=================================  ===============  ========

3 Write-Buffer Survivors
========================

The last whole runs left one control survivor in the bank and five at the
top, all in the write buffer's writeback timing (run 16). A writeback shows
at the ports only through a later update of the same counter, which hits
the entry while it stays and needs a new fill once it has gone. The conflict
run now ends with a sweep over every bank and every entry, at WB_IDLE = 2
and at 35. A burst of fillers in arrays 1 to 3 places the target row in the
chosen entry, probe lookups hold array 0's read port, and the target's fill
turns urgent and loses one probe (LOOKUPS_LOST_TO_FILL). A reset of the
target counter follows after a gap and loses a second probe only when the
entry has been written back. The sweep finds the first gap at which the
entry is gone, and requires that it moves by exactly 33 cycles between the
two settings, that the urgent fill's loss comes at the same cycle for every
bank and entry, and that the counter reads 0 after the reset (interface
document, section 5.2). The absolute writeback cycle, which the interface
leaves free, is not fixed. The unchanged RTL gives a first gap of 10 and 43
cycles for all 64 pairs.

Each survivor was applied to its own instance in a scratch copy of the
project and failed the conflict run, as listed below.

======  ========================  ======================================  ==========================================
Number  Instance                  Change                                  Failure
======  ========================  ======================================  ==========================================
92      u_bank0, entries 5, 12    idle count loaded off by one            shift of 31 cycles, not 33
98      u_bank1, entry 9          idle count not reloaded when the fill   shift of 30, first gaps 8 and 38
                                  completes
99      u_bank3, entry 9          a reset in the writeback cycle is lost  counter reads 1 after the reset
102     u_bank1, 7 entries        entry never written back                no writeback seen at either setting
103     u_bank2, entry 7          bit 5 of the idle count held at 0       shift of 1 (35 acts as 3)
107     u_bank1, entry 12         fill urgent after 2 waits, not 4        urgent-fill loss 2 cycles early
======  ========================  ======================================  ==========================================

The conflict run grew from 23,304 to 70,114 cycles, and all eleven runs of
the sign-off command's build from 19.9 to 24.4 s. The sweep reaches each
entry through the allocation order (lowest, highest, second lowest, second
highest free entry), which the interface document does not fix, so a new
order would leave some entries unreached without a failure. Bits 6 and 7 of
an idle count are not exercised, because the higher setting is 35.

The ring reset run also reads UPDATES_APPLIED of u_bank0 in the first
accepted ring word after release and requires 0, because no transfer has
ended by then (interface document, section 6.3). A copy of the handshake
that takes status in the first round after a ring reset failed it in both
rounds (0x7b and 0x31a read).

4 Record
========

The release compares its main figures with ``runs/signoff.csv`` within 2%
(a slack within 2% of the period). The new layouts moved the top's setup
slack by 22 ps and the bank's wire length by 4.6%, so the figure-giving
checks of all six configurations ran on the layouts of section 1 with
``--record`` (``--only size,placement,routing,power,slack,constrained,exceptions``),
the partitions first. The layouts rebuild to the byte from the same inputs
(run 13), so the release build gives the same figures. Those runs judge no
partition as passed, so the top's power in them counts no partition power
(4.749 mW). The top's power figure therefore keeps the value of run 16's
full runs (92.35 mW). With the partitions' new figures it comes to
4.749 + 4 x 17.301 + 18.535 = 92.49 mW, 0.15% above it.

======================  ==========  ==========  ==========  ==========
Figure                  Bank        Tracker     Top         Record run
======================  ==========  ==========  ==========  ==========
setup slack             +56.3 ps    +49.9 ps    +139.6 ps   A
hold slack              +14.5 ps    +6.2 ps     +11.4 ps    A
hold slack at 10 ps     +9.5 ps     +0.9 ps     +6.4 ps     B
wire length             282,207 um  293,632 um  159,822 um  A
power (TT, workload)    17.30 mW    18.53 mW    92.35 mW    A
synthesized cells       28,530      33,194      3,265       A
======================  ==========  ==========  ==========  ==========

5 Not Checked
=============

The job holds scan_en and scan_mode at 0, so a swap of the two, the scan
chains' order and the scan port registers are left to the scan shift
simulation. The boxes take their pins from the RTL, not from the partitions'
timing views. The crossing check sees only copies of the handshake that are
simulated as RTL, and the four-state simulator ran three of the eleven
runs. The make rules read a layout as it stands, so the top's proofs must
run after the layouts are built.
