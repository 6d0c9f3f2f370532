rtm_top clock tree probe 4: small sink clusters
===============================================

1. Run
------

flow/top/cts.tcl of 958a7bf on placement 17 (RTL of f96c04c), in a
copy of the flow whose only change is two options of
clock_tree_synthesis, ``-sink_clustering_size 10`` and
``-sink_clustering_max_diameter 30``, 4 threads, followed by
flow/top/grt.tcl of the same copy. The question: on global routes 10
and 11 the worst clock pins sit on leaf nets of the gate copies'
subtrees, which the tree builder clusters by its buffer's load limit
(up to 47 registers on one BUFx12f), and the router lays them on M1
to M3 around the congested middle of the die.

2. Result
---------

From the stage log: with the two options the tree builder reports
clusters of size 10 and diameter 30 um on the gate copies' nets too
(CTS-0204), where clock tree 9 printed "clustered based on buffer max
cap" (CTS-0090) for them. The register tree of clk took 112 buffers
against 140 on clock tree 9.

Summed over the tree builder's CTS-0099, CTS-0100 and CTS-0018 lines
of all clock nets, the tree took 2,765 buffers, 1,378 of them leaf
buffers, against 3,025 and 1,596 on clock tree 9: fewer leaf buffers,
not more, which was not expected and has not been read net by net.

The tree step read setup -1,401.5 ps at SS and hold -178.9 ps at FF
(clock tree 9: -1,396.3 and -166.5 ps), both before the enable nets of
the gate copies are buffered. The stage had not passed its later
steps when this record was written, so no other figure is given, and
its global route has not run. The same copy of the flow was also
started on the current RTL's placement (that of rtm_top_cts_10), with
no figure yet.
