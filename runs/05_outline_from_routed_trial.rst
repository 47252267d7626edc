===============================================
Run 05: outline set from the first routed trial
===============================================

The plan sets the partition sizes from the first placed and routed trial.
The first routed bank and tracker came out at 44.4% and 47.3% utilization
against the targets of 54% and 52%, because the plan's 0.195 um2 per routed
cell overstates this RTL. The routed bank has 0.152 um2 per synthesized cell
and the tracker 0.169.

The outline script now derives the outline from the synthesized cell counts
with these measured areas, the macro areas, the utilization targets and the
5:1 ratio. The core height solves 5 (x + 24.84) = (4 x 12,236.5 + 11,300.2) / x
+ 14.904, where 24.84 um is the two strips and 14.904 um the channels and
margins, which gives x = 99.38 um.

===========  ===================  ===================  ===========
Level        Before (um)          After (um)           Routed util
===========  ===================  ===================  ===========
bce_bank     137.376 x 110.160    123.984 x 100.440    44.4% to 54.2%
bce_tracker  114.912 x 110.160    114.912 x 100.440    47.3% to 52.2%
dunnart_bce  673.920 x 133.920    620.352 x 124.200    5.03 to 4.99:1
===========  ===================  ===================  ===========

Both partitions still routed with no marker and with positive setup and hold
slack. The sign-off electrical check on the bank then failed on ports that
meet logic with no buffer between:

::

    port_buffers: 25 ports meet logic with no buffer or pad between:
    lk_valid[0], lk_valid[1], lk_valid[2], lk_valid[3], ring_in[0] and 20 more

A buffer now stands at every port of every level, placed before repair.
The bank's outline follows its RTL and is derived again from the final
netlist at RTL freeze.
