rtm_top clock tree 12: placement 19
===================================

1. Run
------

flow/top/cts.tcl of c3341b2 on placement 19, run directly in
/var/cache/rtm/fp2, 8 threads, 47 minutes beside a probe of the same
stage on 6 threads. Its global route (resistance-aware, c86ed71)
follows in the same folder on 8 threads.

2. Result
---------

All timing figures are estimates. The stage cloned 13 clock gates
into 103 copies. From 4_cts_steps.txt, setup WNS at SS and hold WNS at
FF in ps::

    tree            -1283.8  -183.4
    macros          -1291.8  -152.3
    ports           -1291.8  -151.4
    repair_design    -215.4  -151.4
    repair_setup      -78.1  -151.7
    repair_hold       -78.1  -106.6
    legalised         -87.7  -127.8

From 4_cts_clock.txt and 4_cts_ports.txt, against clock tree 11:

====================  ============  ============
Figure                tree 11       tree 12
====================  ============  ============
cells                 162,651       162,566
hold buffers          10,086        9,717
setup WNS, SS         -108.4 ps     -87.7 ps
setup TNS, SS         -52,448 ps    -50,249 ps
hold WNS, FF          -117.7 ps     -127.8 ps
hold TNS, FF          -13,084 ps    -6,665 ps
latency mean, SS      773.2 ps      688.2 ps
skew, SS              209.4 ps      186.6 ps
port spread, SS       -27.6/+17.8   -23.7/+16.2 ps
port spread, FF       -29.2/+24.4   -40.8/+26.5 ps
====================  ============  ============

3. Reading
----------

The worst setup paths start at the south role select's
center_buffer[9] (-87.7 ps, 11 levels), then restore_in_data[23] into
the port skid's head register (-82.7 ps, four cells, with hold
buffers as on tree 11). Legalisation after hold repair costs 9.6 ps of
setup and 21 ps of hold at FF. The port spread at FF, -40.8 ps, is
within the sign-off's 45.45 ps but closer to it than on tree 11.
