rtm_top global route probe 5: 12 against 16 um row gaps
=======================================================

1. Run
------

Global route alone, as in global route probe 4 (flow/top/grt.tcl read
from 3_place.odb, 2 threads), on placement 17 (12 um row gaps) and on
rtm_top_place_probe_1 (16 um row gaps), both with the routed tile's
views and 32 um pin channels.

2. Result
---------

From the final congestion report of each route:

=======================  ============  ============
Figure                   gaps 12 um    gaps 16 um
=======================  ============  ============
overflow M3              2             120
overflow M4              19            50
overflow M6              77            157
overflow, all layers     105           336
wire length              5,551,862 um  5,638,775 um
route time               41.1 min      44.9 min
=======================  ============  ============

3. Reading
----------

Wider gaps do not buy more room here: with 16 um gaps the overflow
triples, and M3, upright, now overflows too, in the pin channels of
pairs 1 and 2 (worst 20 um squares at x 260 and 200 um, y 260 to
280 um, summed overflow 29 and 25). The taller band lengthens the
upright runs to the tile rows; why that costs M3 in the channels has
not been traced. The flow keeps 12 um gaps. With the routed tile's
views placement 17 overflows by 105, against 118 with the placed
tile's views (rtm_top_grt_probe_4).
