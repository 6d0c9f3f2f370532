rtm_top clock tree 10: current RTL, clock gates cloned
======================================================

1. Run
------

``make top-grt NUM_CORES=4`` in ``build/`` on 958a7bf: synthesis of the
RTL of ea68ff7 (image results registered ahead of the exit
converters, save skid with a registered ready), floorplan, scan, grid
and placement with the tile views of the routed tile, then the tree
stage of 958a7bf, 4 threads. From the tile's views to placement took
1 h 39 min, the tree stage 74 minutes.

2. Result
---------

All timing figures are estimates, since the SRAM view is typical only.
Placement (3_place_summary.txt): 144,511 cells, 22,212 flops, setup
WNS -38.2 ps with ideal clocks (placement 17 on f96c04c: -56.3 ps), on
the SRAM read path; hold -13.7 ps.

The tree stage cloned 14 clock gates into 107 copies
(4_cts_gates.txt). From 4_cts_steps.txt, setup WNS at SS and hold WNS
at FF in ps::

    tree            -1158.7  -163.5
    macros          -1176.6  -173.5
    ports           -1176.6  -173.5
    repair_design    -304.0  -173.5
    repair_setup     -156.2  -173.5
    repair_hold      -156.2  -130.3
    legalised        -151.2  -129.9

From 4_cts_clock.txt and 4_cts_ports.txt, against clock tree 9 (RTL
of f96c04c, placement 17):

====================  ============  ============
Figure                tree 9        tree 10
====================  ============  ============
cells                 158,756       160,339
hold buffers          9,945         10,084
setup WNS, SS         -129.1 ps     -151.2 ps
setup TNS, SS         -104,117 ps   -92,650 ps
hold WNS, FF          -10.1 ps      -129.9 ps
hold TNS, FF          -53.1 ps      -15,337 ps
latency mean, SS      689.1 ps      761.6 ps
skew, SS              203.6 ps      214.0 ps
port spread, SS       -25.3/+22.5   -13.8/+32.2 ps
port spread, FF       -34.1/+33.2   -17.2/+32.8 ps
====================  ============  ============

3. Reading
----------

The worst setup paths are clock gate enables: u_output/advance into
the strip SRAMs' gates (-151.2 ps, 14 levels) and u_output/reset into
the image queue's head gate (-136.8 ps), then img_out_ready into the
image queue's outputs (-149.7 ps, 12 levels). Tile 4's image results
no longer appear: ea68ff7 registers them. The worst hold paths are
scan shift paths from u_select_north/y_buffer into
u_sequencer/select_y_buffer's scan inputs (-129.9 ps at FF), whose
capture clock ends on a wire of 133 ps from a leaf buffer of the
sequencer's stage gate (236 registers over 345 um, split into two
parts). Hold repair left them with one delay
cell each; why it stopped there was not read.
