rtm_top clock tree 8: wider floorplan, port register step
=========================================================

1. Run
------

flow/top/cts.tcl of abd5954 (delay cells ahead of early groups of port
registers) on placement 17 (32 um pin channels, 12 um row gaps), in the
copy of the flow of placement 17, 8 threads. The stage took 44 minutes.

2. Result
---------

All timing figures are estimates, since the SRAM view is typical only.
From build/rtm_top/reports/4_cts_steps.txt, setup WNS at SS and hold
WNS at FF in ps::

    tree            -220.8   -178.4
    macros          -235.3   -184.9
    ports           -235.3   -173.9
    repair_design   -235.3   -173.9
    repair_setup    -153.2   -173.9
    repair_hold     -153.2   -127.2
    legalised       -154.3   -128.1

From 4_cts_clock.txt, against clock tree 7 (old floorplan, no port
step):

==================  ===========  ===========
Figure              tree 7       tree 8
==================  ===========  ===========
cells               160,726      161,880
hold buffers        10,577       11,935
setup WNS, SS       -99.2 ps     -154.3 ps
setup TNS, SS       -86,857 ps   -130,610 ps
hold WNS, FF        -77.4 ps     -128.1 ps
hold TNS, FF        -9,458 ps    -31,943 ps
latency mean, SS    728.4 ps     754.2 ps
skew, SS            175.3 ps     263.9 ps
==================  ===========  ===========

From 4_cts_ports.txt: the 1,935 port registers of clk spread from
-55.0 to +52.3 ps around their mean of 743.7 ps at SS. Only one group
was early by more than 15 ps (u_output/u_back_gate, one register,
-25.8 ps); after its delay cell the spread was -55.1 to +52.0 ps. The
head of the wave queue (256 registers) came 27.8 ps late, and single
registers on leaves of the tree's second branch up to 48.5 ps late.

3. Reading
----------

The tree is worse on this floorplan: its skew rose from 175 to 264 ps
and setup from -99.2 to -154.3 ps. The worst paths are now the image
results of tile 4 (south-west) into the exit converters of the output
stage on the east edge (21 levels, u_tile4/res_image[0] into
g_exit[4].u_convert/coarse_q[22]), which the wider die lengthens, and
save_out_ready into the save queue's head (8 levels, -144.7 ps).

The port register step did not help here: on the probe tree of the
placed tile's views the output queues' heads came early, and here the
wave queue's head comes late and the spread lies within groups and on
single late leaves, which a delay cell cannot correct. The step needs
a late group's gate fed from an earlier tap, as the tiles and SRAMs
are, before it can meet the sign-off's 45.45 ps.
