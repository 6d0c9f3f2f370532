rtm_top global route 9: wider floorplan, no repair in the stage
===============================================================

1. Run
------

flow/top/grt.tcl of 192dd23 (route and reports only) on clock tree 8
(placement 17, 32 um pin channels, 12 um row gaps), in the copy of the
flow of placement 17, 8 threads. The stage took 54.5 minutes, 45.5 of
them in the route.

2. Result
---------

All timing figures are estimates, since the SRAM view is typical only.
From the stage log's final congestion report::

    Layer    Resource    Demand    Usage (%)    Max H / Max V / Total Overflow
    M2        5585639   1573377       28.17%        2 /  0 /   4
    M4        5434753   1235306       22.73%        2 /  0 /  60
    M6        6204457   1624936       26.19%        2 /  0 / 148
    Total    37640491   9219701       24.49%        6 /  6 / 229

On global-route parasitics, against global route 8 (old floorplan,
figures of its first route, before its repair):

===================  ============  ============
Figure               route 8       route 9
===================  ============  ============
overflow             361           229
setup WNS, SS        -477.5 ps     -497.7 ps
setup TNS, SS        -204,918 ps   -558,063 ps
hold WNS, FF         -129.5 ps     -315.1 ps
stage time           over 3 h      54.5 min
===================  ============  ============

3. Reading
----------

The overflow falls by a third against global route 8, but the tree
adds 124 to the 105 of the same placement without a tree
(rtm_top_grt_probe_5). The worst setup paths are no longer SRAM read
data: they are the role selects (u_select_north/center_buffer[8] into
cross_row[1], 10 levels, -497.7 ps; y_buffer[13] into y_roles[158])
and feeder words into the tiles' operand pins (column_copy[119] into
u_tile4/op_z[119], -397.0 ps). The slew report's worst pins are
inputs of the links' select gates at about 1,000 ps against 320 ps:
each select bit drives its link's AND gates across a pair, and on the
routed wires these nets need repeaters that only the ECO stage now
adds. Route 8's figures were read before its repair as well, so the
two columns compare like with like; hold at FF is worse here by
186 ps, which has not been read path by path.
