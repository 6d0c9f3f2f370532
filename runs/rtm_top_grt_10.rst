rtm_top global route 10: clock tree 9
=====================================

1. Run
------

flow/top/grt.tcl of 958a7bf (route and reports only) on clock tree 9
(rtm_top_cts_9: clock gates cloned by region, placement 17, RTL of
f96c04c), in the copy of the flow of placement 17, 8 threads. The
stage took 72 minutes, 61 of them in the route.

2. Result
---------

All timing figures are estimates, since the SRAM view is typical only.
From the stage log's final congestion report::

    Layer    Resource    Demand    Usage (%)    Max H / Max V / Total Overflow
    M4        5434753   1241505       22.84%        2 /  0 /  65
    M6        6204457   1678042       27.05%        2 /  0 / 131
    Total    37640240   9234619       24.53%        6 /  6 / 216

On global-route parasitics (5_1_grt_clock.txt, 5_1_grt_skew.txt),
against global route 9 (clock tree 8, same placement) and against the
tree stage of each:

===================  ============  ============  ============
Figure               route 9       tree 9        route 10
===================  ============  ============  ============
overflow             229           n/a           216
setup WNS, SS        -497.7 ps     -129.1 ps     -352.8 ps
setup TNS, SS        -558,063 ps   -104,117 ps   -301,105 ps
hold WNS, FF         -315.1 ps     -10.1 ps      -312.7 ps
hold TNS, FF         not read      -53.1 ps      -31,974 ps
latency mean, SS     871 ps        689.1 ps      725.8 ps
latency max, SS      not read      801.5 ps      1,002.4 ps
skew, SS             482 ps        203.6 ps      375.1 ps
===================  ============  ============  ============

1,859 lines of the electrical report list pins over a limit. The
worst slews are a clock gate copy's test enable
(u_select_south/u_select_gate/u_icg_r1/SE, 1,163 ps), the south role
select's link inputs (up to 884 ps) and the clock pins of the south
role select's center and cross_row registers (744 ps against 320 ps).

3. Reading
----------

The mean latency grows by 37 ps from the tree stage, where tree 8 grew
by 117 ps, and the setup TNS is half of route 9's. But the skew still
grows from 204 to 375 ps, and hold at FF is no better than on route 9.
The worst hold path runs from a plane SRAM of buffer 5 (clock pin at
336 ps at FF) into u_select_south/center[113], whose clock arrives at
871 ps; 247 ps of that is the last wire, from
clkbuf_2_1_0_u_select_south/role_clk_r9 to the register.

The guides of 5_1_grt.odb show why. That net has 26 registers within
91 um (width plus height), but the route gives it about 315 um of
guides, all on M1 to M3; the route lays only the tree's inner nets on
the clock layers M4 to M7, and its leaf nets with the signals. The
tree stage estimates every clock net with M5's resistance (0.019 per
um), where M2 and M3 have 0.046 and 0.036, and with its Steiner
length, where the route detours around the congested middle of the
die. The next tree is built on a clock wire model of M3 in a copy of
the flow (rtm_top_cts_probe_3) to see whether the tree then keeps its
shape at global route.
