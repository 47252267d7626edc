=============================================
Run 11: Whole Sign-off Runs of the Frozen RTL
=============================================

The sign-off command ran every check, in both modes, on the layouts of run
10 (``signoff run signoff/LEVEL.toml -j 5 --record``). The tracker and the
top first ran at commit 3902e4c, with the bench of that commit. The bank and
the tracker ran again at commit 5bfca02, after the bench gained the write
buffer and dropped-retirement tests, and the top ran again at commits bec466b
and 025ca13, so that its levels check could judge both partitions' runs.

Results
=======

=============  =======  ==============  =========  ========  =======  ========  ===========
Level          Commit   Verdict         Setup      Hold      IR drop  Power     Mutants
=============  =======  ==============  =========  ========  =======  ========  ===========
bce_tracker    3902e4c  OPEN (mutants)  +45.0 ps   +13.0 ps  0.203%   18.5 mW   25 of 30
dunnart_bce    3902e4c  OPEN (levels)   +161.6 ps  +7.7 ps   0.163%   4.7 mW    passed
bce_bank       5bfca02  PASS            +60.7 ps   +10.3 ps  0.105%   17.3 mW   29 of 30,
                                                                                17 of 20
bce_tracker    5bfca02  PASS            +45.0 ps   +13.0 ps  0.203%   18.5 mW   26 of 30
dunnart_bce    bec466b  FAIL (levels)   +161.6 ps  +7.7 ps   0.163%   4.7 mW    passed
dunnart_bce    025ca13  PASS            +161.6 ps  +7.7 ps   0.163%   92.4 mW   passed
=============  =======  ==============  =========  ========  =======  ========  ===========

Power and IR drop rest on the register files' typical-only views and are
estimates. The top's power is its own (4.7 mW) until its levels check finds
both partitions' runs, and then counts each copy with its own run's power
(92.4 mW in all). The bank's figures equal those of its run at commit 90bf121
(run 09) to the last digit, because its routed layout did not change.

Cause and Fix
=============

The first tracker run caught 25 of 30 mutants against the 26 needed. Its
survivors were in the status handshake, in the flush marks of one branch of
one block id, and in the drop path of the retire queue. The per-id logic of
the tracker is unrolled, so such a mutant changes a single block id, and the
directed flush tests used only a few ids. The bench at 5bfca02 adds the
dropped-retirement test, which lifted the tracker to 26 of 30. The bench at
commit 2cc9948 adds sweeps of branch flushes and dropped retirements over
every block id. On scratch copies of the RTL with survivors 16, 23, 27 and
28 applied to chosen ids, each sweep failed the flush run. No whole run of
the sign-off command has measured that bench on the tracker.

The first top run left its levels check open, because no run of the
partitions had judged their new GDS yet. The second failed it for the
tracker alone ("no run of its own has judged this GDS"), with the tracker's
GDS hash equal in both reports. The top's run had started while the
tracker's second run was still going, and a run empties its folder when it
starts, so the top found no tracker report to read. The third top run
started after both partition runs had ended.

Excerpts
========

Bank, commit 5bfca02::

    PASS  slack        36 of 36 items passed, 747 s
    PASS  mutants      2 of 2 items passed, 2122 s
            note: survivor 14 (all): rtl/bce_cfg_xfer.v:86: u_cfg_xfer.ack_reg stuck at 1 in 'end else if (core_capture) begin', in the logic of u_cfg_xfer.ack_reg
    SIGNOFF PASS bce_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, commit 025ca13::

    PASS  slack        42 of 42 items passed, 49 s
    PASS  ir           2 of 2 items passed, 677 s
    PASS  drc          3 of 3 items passed, 2406 s
    PASS  mutants      2 of 2 items passed, 2471 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS dunnart_bce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Tracker, commit 5bfca02::

    PASS  mutants      2 of 2 items passed, 2362 s
    SIGNOFF PASS bce_tracker: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, commit 3902e4c::

    slack pass 0.16164 ns (at least 0), be_res_block[10] to u_east.res_block_reg[10]$_DFF_P_/D
    slack pass 0.007749 ns (at least 0), rn_icount[10] to u_tracker/icount[10]
    ir pass 0.16343 % (at most 1.5), 1.14 mV at clkbuf_1_0__f_clk (212.436, 106.92)
    OPEN  levels       0 of 2 items passed, 0 s
    SIGNOFF OPEN dunnart_bce (not signed off): 28 passed; open: levels

Not Checked
===========

The survivors that remain (the configuration handshake's faster or fresher
transfers, and one writeback a cycle late while eight entries are free)
change no value that the specification fixes, and are listed in the
mutants reports. The antenna check does not apply, because the kit has no
antenna rules.
