rtm_top clock tree 9: clock gates cloned by region
==================================================

1. Run
------

flow/top/cts.tcl of this commit (wide clock gates cloned by region,
no root branches, no feed below its own buffer) on placement 17
(32 um pin channels, 12 um row gaps, RTL of f96c04c), in the copy of
the flow of placement 17, 8 threads. The stage took 60 minutes.

2. Result
---------

All timing figures are estimates, since the SRAM view is typical only.
From build/rtm_top/reports/4_cts_gates.txt: 14 clock gates spanned
300 um or more, the two window gates of the feeders 925 and 912 um
with 2,193 registers each; they became 105 copies in all (17 for each
window gate, 16 for the north role gate). The widest part left is 570
um, with 35 registers.

From 4_cts_steps.txt, setup WNS at SS and hold WNS at FF in ps::

    tree            -1396.3  -166.5
    macros          -1411.2  -109.8
    ports           -1411.2  -112.1
    repair_design    -389.5  -112.1
    repair_setup     -122.6  -112.1
    repair_hold      -122.6    -9.5
    legalised        -129.1   -10.1

The first three rows fail on the copies' enable nets, which stay
unbuffered across the die until repair_design.

From 4_cts_clock.txt and 4_cts_ports.txt, against clock tree 8 (same
placement):

====================  ============  ============
Figure                tree 8        tree 9
====================  ============  ============
cells                 161,880       158,756
hold buffers          11,935        9,945
setup WNS, SS         -154.3 ps     -129.1 ps
setup TNS, SS         -130,610 ps   -104,117 ps
hold WNS, FF          -128.1 ps     -10.1 ps
hold TNS, FF          -31,943 ps    -53.1 ps
latency mean, SS      754.2 ps      689.1 ps
skew, SS              263.9 ps      203.6 ps
port spread, SS       -55.1/+52.0   -25.3/+22.5 ps
port spread, FF       not read      -34.1/+33.2 ps
====================  ============  ============

The tiles' clock pins arrive at 460 to 481 ps at SS, within 14 ps of
their target; the plane SRAMs lead their neighbouring registers by 116
to 141 ps, against the 120 ps aimed at, and the strip SRAMs stand
within 10 ps of theirs.

3. Reading
----------

The worst setup path is now the north window gate's enable
(u_feeder_north/fill into u_window_gate/u_icg/ENA, 9 levels,
-129.1 ps), which fans out to 18 gates across the die. Next come tile
4's image results into the exit converters (-119.4 ps, 21 levels),
which ea68ff7 registers, and image input bits into the input skid
(-110.6 ps, 4 levels). Hold is nearly met after the tree, where tree 8
left -128.1 ps. Whether the tree keeps its shape on routed wires is
read at global route (rtm_top_grt_10).
