rtm_top clock tree probe 3: clock wires estimated on M3
=======================================================

1. Run
------

flow/top/cts.tcl of 958a7bf on placement 17 (RTL of f96c04c), in a
copy of the flow of clock tree 9 whose only change is
``set_wire_rc -clock -layer M3`` in place of M5 in set_top_rc
(flow/top/settings.tcl), 4 threads, 79 minutes. The question: global
route 10 laid the tree's leaf nets on M1 to M3, and the tree stage had
estimated them with M5's resistance. Its global route,
flow/top/grt.tcl of the same copy, follows in the same folder.

2. Result
---------

All timing figures are estimates, since the SRAM view is typical only.
Against clock tree 9 (same placement, M5 estimate):

====================  ============  ============
Figure                tree 9        probe 3
====================  ============  ============
clock buffers, clk    140           137
hold buffers          9,945         10,823
setup WNS, SS         -129.1 ps     -129.3 ps
setup TNS, SS         -104,117 ps   -163,657 ps
hold WNS, FF          -10.1 ps      -113.9 ps
hold TNS, FF          -53.1 ps      -41,422 ps
latency mean, SS      689.1 ps      833.2 ps
skew, SS              203.6 ps      229.0 ps
port spread, SS       -25.3/+22.5   -27.0/+30.4 ps
port spread, FF       -34.1/+33.2   -38.9/+50.7 ps
====================  ============  ============

The clock buffer counts are those of the tree builder's CTS-0018
lines for the register tree of clk.

3. Reading
----------

The tree builder made nearly the same tree (137 buffers on the
register tree against 140): the wire model changes the estimate, not
the tree. The estimate is 144 ps later on average and the spread of
the port registers at FF breaks the 45.45 ps of the sign-off. The worst
hold path runs from buffer 7's data registers (571 ps at FF) into the
north role select's y_roles (782 ps), behind a copy of the role gate.
Whether this estimate predicts the routed tree better is read at its
global route. A tree whose leaf nets stay short under congestion
needs the tree builder's clusters themselves to change, for example
smaller sink clusters, which this probe does not try.
