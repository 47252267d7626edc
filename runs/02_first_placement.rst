===================================
Run 02: first placement, all levels
===================================

Every level was floorplanned and placed at 1071.4 ps from the netlists of
run 01, with scan flops swapped in and stitched, 5% derates, 30 ps of setup
uncertainty and ideal clocks. The layout scripts were those of the first
layout commit, and the netlists were synthesized from draft RTL.

The results are listed below.

===========  =================  ============  ===========  ============
Level        Die (um)           Cells placed  Utilization  WNS / TNS
===========  =================  ============  ===========  ============
bce_bank     137.376 x 110.160  46,349        45.3%        -5.5 / -37
bce_tracker  114.912 x 110.160  36,644        46.1%        +33.9 / 0
dunnart_bce  673.920 x 133.920  6,066         82.2%        -182 / -1055
===========  =================  ============  ===========  ============

Two decisions followed from this run.

The partitions could not keep the plan's height of 86.4 um. With the cell
counts of run 01 the partitions would have been 175 and 147 um wide at that
height, and the top 858 x 108 um (7.9:1). The height was raised to 110.16 um
so that the outline keeps the required 5:1 ratio.

The global route of the top first overflowed by 151 to 265 tracks in the
north strip, right above the tracker's pin row, where the fetch ports, the
lookup fan-out to both sides and the tracker's record and training pins
meet. Spreading the tracker's north pins over 12% to 94% of its edge on M3
and M5 brought the overflow to 3 tracks (DR-07).

===========================  ===========  ===========
Tracker north pins           South strip  North strip
===========================  ===========  ===========
M5 only, 20% to 86% of edge  0            155
M3 and M5, 12% to 94%        0            3
===========================  ===========  ===========

The top's worst paths came from the scan ports. scan_en and the partitions'
chain outputs were timed at the functional clock across the whole die, which
is not how they are used. Functional paths of the top met with +147 ps. The
flow's constraints then bounded the scan enable by the shift period, and the
layout flow placed a scan register beside every scan port at the west edge.
