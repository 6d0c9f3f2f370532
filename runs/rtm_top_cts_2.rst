rtm_top clock tree 2: an own root branch for the widest clock gates
===================================================================

1. Run
------

The whole clock tree stage on placement 9, with the tree section of
clock tree study 1 in flow/top/cts.tcl: the seven clock gates whose
registers span 400 um or more moved to the middle of their registers
and given a root branch of their own, the other sinks a second one,
both legalised before the tree, an unbalance ratio of 1.0 and SLVT
clock buffers. The stage ran in a copy of the flow on 6 threads::

    make -o build/rtm_top/3_place.odb top-cts NUM_CORES=6

2. Result
---------

The following table compares the two trees over the whole stage. All
figures are estimates, since the SRAM view is typical only.

===========================  ================  ================
Figure                       Clock tree 1      Clock tree 2
===========================  ================  ================
setup WNS at SS (ps)         -146.0            -98.7
setup TNS at SS (ps)         -157,855          -98,822
hold WNS at FF (ps)          -170.4            -119.7
hold TNS at FF (ps)          -99,788           -85,626
hold buffers                 23,354            21,313
latency at SS, mean (ps)     806.4             724.4
skew at SS (ps)              205.8             197.3
skew at FF (ps)              174.4             154.0
SLVT share                   5.2%              7.2%
===========================  ================  ================

The worst setup paths are now save_out_ready into a clock gate enable
of the save queue (-98.7 ps), restore_in_valid into the strip stage
(-94.4 ps) and the SRAM read path into the role registers (-94.3 ps).

3. Not checked
--------------

The stage has not run on 8 threads, as make runs it in the main build,
and no global route has followed it. The enable paths of the moved
gates are among the repaired paths; none is among the worst twenty.
