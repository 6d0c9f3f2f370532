rtm_top placement 19: restore pins at the foot of the west band
==============================================================

1. Run
------

The top's floorplan, scan, grid, global placement and place stages of
c3341b2 (restore pins at y 124.5 to 136.9 um, c86ed71) on the netlist
of placement 18 (RTL of 181cba8), run directly with openroad in
/var/cache/rtm/fp2 with the committed scripts: 4 threads for scan and
grid, 8 for global placement and the place stage, the same counts as
placement 18. Global placement took 7 minutes and the place stage 40.
The build in build/ keeps placement 18 and its tree and route, which
was running when this began.

2. Result
---------

All timing figures are estimates. From 3_place_summary.txt:

====================  ============  ============
Figure                placement 18  placement 19
====================  ============  ============
cells                 146,785       147,072
utilization           50.9%         50.9%
setup WNS, SS         -71.9 ps      -79.4 ps
setup TNS, SS         -7,831 ps     -2,577 ps
hold WNS, FF          -11.7 ps      -14.0 ps
====================  ============  ============

The worst paths are SRAM reads of buffer 0 into the north role
select's cross_row registers (-79.4 to -66.3 ps, 10 to 12 levels).
The restore port's region now spans y 114.5 to 146.9 um; 701 of its
716 cells lie within 40 um of the west edge, the rest being
long-wire buffers up to x = 506.5 um. The second skid sits by the
strip staging again (median x 569.4 um).
