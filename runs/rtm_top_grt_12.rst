rtm_top global route 12 and probes 6 and 7: leaf nets and the restore wires
==========================================================================

1. Runs
-----------

Three global routes on placement 18 (RTL of 181cba8), with the
global route stage of 280f498 unless stated:

====================  ==============================  =======  ========
Run                   Tree and route                  Threads  Time
====================  ==============================  =======  ========
global route 12       clock tree 11, build/           6        66 min
probe 6               tree probe 5 (sink clusters     4        63 min
                      of 10 within 30 um)
probe 7               clock tree 11, global_route     4        69 min
                      with -resistance_aware
====================  ==============================  =======  ========

Global route 12 ran grt.tcl directly, not through make: a make call
with the default placement thread count would have redone global
placement and placement, since the stamp of global placement holds
the thread count (``TOP_PLACE_CORES``).

2. Result
---------

All timing figures are estimates, since the SRAM view is typical only.
From 5_1_grt_clock.txt and 5_1_grt_congestion.txt, with clock tree
11's tree-stage figures for comparison:

====================  ===========  ===========  ===========  ===========
Figure                tree 11      route 12     probe 6      probe 7
====================  ===========  ===========  ===========  ===========
overflow              -            1,464        1,289        1,436
setup WNS, SS         -108.4 ps    -725.5 ps    -790.5 ps    -706.6 ps
setup TNS, SS         -52,448 ps   -487,956 ps  -475,970 ps  -267,841 ps
hold WNS, FF          -117.7 ps    -224.0 ps    -170.4 ps    -116.9 ps
hold TNS, FF          -13,084 ps   -70,601 ps   -218,233 ps  -30,822 ps
latency mean, SS      773.2 ps     845.0 ps     883.2 ps     778.6 ps
latency max, SS       886.9 ps     1,076.0 ps   1,030.9 ps   913.6 ps
skew, SS              209.4 ps     329.2 ps     280.5 ps     241.8 ps
skew, FF              158.9 ps     296.3 ps     256.0 ps     199.0 ps
====================  ===========  ===========  ===========  ===========

3. Reading
----------

Clock. Global route lays the tree's leaf nets with the signals,
because set_routing_layers -clock binds only nets that reach no
register. On route 12 the mean latency grows 72 ps and the skew
120 ps over the tree stage, as on routes 10 and 11. Smaller sink
clusters (probe 6) do not help: shorter leaf nets still detour, the
mean grows 112 ps. With -resistance_aware (probe 7), which counts
clock nets among the critical nets and biases them onto the upper
layers, the mean grows 5 ps, the skew 32 ps, and hold at FF stays at
the tree stage's figure. c86ed71 takes the option into the stage.

Congestion. All three overflow about six times as much as global
route 11 (236, RTL of ea68ff7), on M4 (527 to 544) and M6 (765 to
867), in 1,005 gcells of probe 6's report at y 240 to 300 um and x
200 to 400 um: beside the middle SRAM row, where the north role
select's links run. The restore pins of placement 18 sit at y 237 to
249 um, and the 130 restore wires cross the die at that height. The
worst setup paths are SRAM reads of buffers 3 and 6 into the south
role select (-725.5 ps on route 12), detoured around that overflow.
c86ed71 moves the restore pins to the foot of the west band (y 124.5
to 136.9 um); placement 19 tests whether the overflow goes with them.

Not run: detailed route on any of the three, since none is near
routable.
