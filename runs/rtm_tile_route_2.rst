rtm_tile route 2: routed from the 10 ps hold margin
===================================================

1. Run
------

Global route 4 (hold repaired to 10 ps at FF) was filled, routed in
detail and finished through the make targets on 8 threads::

    make tile-final

2. Result
---------

Detailed routing took 38 minutes and ended clean after seven
iterations::

    iteration      0     1     2    3   4   5   6
    violations  7285   879   461   17   1   1   0

    Total wire length = 140257 um.   Total number of vias = 328250.

Antenna repair found no net and no pin. The following table compares
the two routed tiles with extracted parasitics, from the flow's own
reports (reports/6_final_corners.txt).

=============================  ===============  ===============
Figure                         Route 1          Route 2
=============================  ===============  ===============
global route                   grt_3 (8 ps)     grt_4 (10 ps)
setup WNS at SS (ps)           +28.5            +27.3
hold WNS at FF (ps)            +4.3             +6.0
clock latency SS mean (ps)     238.2            238.1
clock skew SS / FF (ps)        29.7 / n.a.      29.3 / 18.5
utilization                    62.4%            62.7%
=============================  ===============  ===============

Hold at FF is now above the 5 ps that the tile keeps for flat timing.
Route 1's figures are those of sign-off run 1.
