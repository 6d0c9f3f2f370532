rtm_top clock tree probe 5: small sink clusters on placement 18
==============================================================

1. Run
------

A copy of the flow of 280f498 in /var/cache/rtm/pc whose only change
is two options of clock_tree_synthesis, ``-sink_clustering_size 10``
and ``-sink_clustering_max_diameter 30`` (probe 4's), on placement 18,
5 threads, 36 minutes, beside clock tree 11. Its global route follows
(``rtm_top_grt_probe_6``).

2. Result
---------

All timing figures are estimates. From 4_cts_clock.txt, against clock
tree 11:

====================  ============  ============
Figure                tree 11       probe 5
====================  ============  ============
hold buffers          10,086        10,234
setup WNS, SS         -108.4 ps     -106.7 ps
setup TNS, SS         -52,448 ps    -72,061 ps
hold WNS, FF          -117.7 ps     -103.3 ps
latency mean, SS      773.2 ps      771.2 ps
skew, SS              209.4 ps      206.1 ps
port spread, SS       -27.6/+17.8   -29.3/+26.1 ps
port spread, FF       -29.2/+24.4   -30.9/+27.7 ps
====================  ============  ============

The worst paths are the same input ports into the input skid's data
registers (img_in_data[230], -106.7 ps). At the tree stage the two
trees are alike; the question, the length of the leaf nets at global
route, is answered there.
