rtm_top placement 17: 32 um pin channels and 12 um row gaps
===========================================================

1. Run
------

The top from synthesis to placement on a new machine with an empty
build, RTL of f96c04c, the routed tile's views (tile of
rtm_tile_signoff_5), 8 threads, in a copy of the flow equal to 670fc75
but for comments in flow/top/settings.tcl and flow/top/floorplan.tcl::

    make top-grt NUM_CORES=8

The floorplan is that of c3a997b: pin channels 32 um (56 um for the
middle pair), row gaps 12 um, die 652.32 x 550.80 um. Synthesis took 10
minutes, the grid 21 and placement 56.

Beside it, a probe in another copy with 16 um row gaps (die 652.32 x
567.00 um), otherwise equal (rtm_top_place_probe_1).

2. Result
---------

All timing figures are estimates, since the SRAM view is typical only.
From each 3_place_summary.txt, with ideal clocks:

================  ============  ============  ============
Figure            place 16      place 17      gaps 16 um
================  ============  ============  ============
row gaps          8 um          12 um         16 um
pin channels      24 um         32 um         32 um
cells             143,839       143,159       143,710
utilization       56.3%         50.7%         49.3%
setup WNS, SS     -70.1 ps      -56.3 ps      -38.0 ps
setup TNS, SS     -5,334 ps     -6,165 ps     -3,068 ps
hold WNS          -14.1 ps      -13.9 ps      -14.4 ps
================  ============  ============  ============

The main build's placement on the old floorplan was run again first
and repeated placement 16 in every figure above.

3. Reading
----------

The worst paths are still SRAM read data of buffer 0, the west end of
the north role chain, into the cross-row role registers (12 levels,
rd_out[102] of g_buffer[0].g_sram[2] into u_select_north/cross_row[102]
at -56.3 ps). With 16 um gaps the same path is at -38.0 ps, and an end
SRAM of the south half comes next. The tree leads each plane SRAM by
120 ps, so the clock tree stage decides these paths.
