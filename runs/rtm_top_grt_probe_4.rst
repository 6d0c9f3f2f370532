rtm_top global route probe 4: wider pin channels and row gaps
=============================================================

1. Run
------

Global route alone on two legal placements of the same netlist (RTL of
f96c04c, synthesis of this build), each made in a copy of the flow with
the tile views of the placed tile, on 4 threads. The route is
flow/top/grt.tcl of 192dd23 read from 3_place.odb instead of 4_cts.odb
(layers M2-M7, adjustments 0.25 on M2-M4 and 0.10 on M5-M7, pin access,
10 congestion iterations, the worst 10% of nets kept on their paths).

* base: the floorplan of 192dd23, pin channels 24 um (48 um for the
  middle pair), 8 um gaps between SRAM rows, die 604.80 x 534.60 um.
* wide: pin channels 32 um (56 um for the middle pair) and 12 um gaps,
  die 652.32 x 550.80 um.

2. Result
---------

All timing figures are estimates, since the SRAM view is typical only,
and these rest on the placed tile's views as well. From each
3_place_summary.txt and the final congestion report of each route:

=======================  ============  ============
Figure                   base          wide
=======================  ============  ============
placed cells             143,718       143,099
utilization              56.3%         50.7%
setup WNS at SS, placed  -67.1 ps      -56.3 ps
setup TNS at SS, placed  -4,908 ps     -1,970 ps
overflow M2              10            3
overflow M4              77            21
overflow M6              199           85
overflow, all layers     296           118
wire length              5,370,497 um  5,552,928 um
route time               52.7 min      53.6 min
=======================  ============  ============

The timing that the script reports after the route (about -56 ns at
SS in both) is not used: it is read without a clock tree, and its
cause was not traced.

3. Reading
----------

The worst 20 um squares of the base route lie at x 360 um (summed
overflow 65, the SRAM edge west of pair 3's channel) and x 180 um (19,
pair 1's channel), y 240 to 280 um, and two thirds of the overflow is
on M6. Over an SRAM only M5 to M7 are free, so words that cross the
band east or west have M6 alone there, and at the channels they meet
the SRAM pins' escapes; this is a reading of the map and the layer
counts, not a trace of the nets. Widening the channels and gaps
takes 60% of the overflow away, most of it on M6 and M4, and eases
setup at placement, for 11% more die area and 3.4% more wire.
doc/images/rtm_top_congestion_probe_4.png (scripts/congestion_map.py)
shows what is left of the wide route: x 320 to 340 um, the east half of
the middle channel, and x 380 to 400 um, the SRAM edge west of pair 3's
channel, both from y 240 to 320 um (summed overflow 21 and 16 in the
worst 20 um squares).

The flow takes the wide floorplan. A probe with 16 um gaps, for more
horizontal tracks across the band, is the next step; the wide
floorplan's clock tree and global route with the routed tile's views
were running when this record was written.
