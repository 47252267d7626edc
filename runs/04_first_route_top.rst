=============================================
Run 04: first clock tree and route of the top
=============================================

The first clock tree of the top stopped in hold repair at the buffer cap:

::

    [ERROR RSZ-0060] Max buffer count reached

721 hold buffers had been placed, and 295 endpoints still missed hold, all of
them input registers (scan input registers at -105 ps, the fetch input
registers at -61 ps). Each top input has a minimum delay of 0 from the mean
clock arrival (321 ps), while its register is clocked up to 397 ps at the far
west end of the tree and needs 26 ps of hold at SS. The cap was raised to 30%
of the top's instances, and with a buffer at every port the top needs 628
hold buffers, 4.7% of its cell area.

The next route left 69 markers at the north and south die edges, where the
last row's rail and its vias to the M5 straps lay under the M5 pins of the
``fe_``, ``rn_`` and ``be_`` ports:

::

    Violations left: 19 Short on M5, 16 Lef58EolKeepOut on M5, 9 Corner Spacing on M4, ...
    srcs: net:fe_pred_taken[3] net:VSS on Layer M4

One empty row now stands at each die edge inside the strips, which stay
11.88 um from partition to die edge. The markers fell from 69 to 0.
