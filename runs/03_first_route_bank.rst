========================================
Run 03: first detailed route of the bank
========================================

The bank was taken through clock tree synthesis and routing for the first
time. Detailed routing stopped after seven rounds with 813 markers, all at
the pin edge of the two western register files, which are mirrored so that
their pins face the centre.

::

    Violations left: 450 Metal Spacing on M4, 182 Lef58SpacingEndOfLine on M4,
    93 Corner Spacing on M4, 85 Lef58EolKeepOut on M4 ...
    srcs: net:_02786_ net:VDD   bbox = (8.8520, 19.8480) - (8.8690, 19.8720) on Layer M4

A picture of both columns showed the cause. On the eastern column a pair of
M5 grid straps happens to lie over the pin edge, so the router reaches every
M4 pin from the side on M4. On the western column no strap lies there, and
the router dropped M5 vias onto the pins, whose M4 landings break spacing to
the array's own M4 supply stripes 0.024 um away.

The floorplan now places an M5 routing blockage 0.2 um to either side of each
register file's pin edge, after the grid is built, and the routing stage
removes the blockages after detailed route. The tracker, whose column is
mirrored the same way, routed clean at its first run.

=========  ==============  ========
Run        Router markers  WNS (ps)
=========  ==============  ========
bank-1     813             not closed
bank-2     0               +37.9
=========  ==============  ========

In the same series the routed hold slack of the bank fell from the 10 ps
margin set at the tree to +4.3 ps after extraction. The hold margin of the
partitions was raised to 15 ps, which gave +9.5 ps in the bank and +11.0 ps
in the tracker, and leaves room for the B-stepping hold uncertainty.
