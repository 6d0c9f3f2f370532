rtm_top placement 18: restore port on the west edge
==================================================

1. Run
------

``make top-place NUM_CORES=4 TOP_PLACE_CORES=8`` in ``build/`` on a new
machine, from an empty build: the tile to its GDS (36 minutes, 8
threads), then the top of 181cba8 (ring done receiver of 8b8ca4e,
restore port on the west edge) with the routed tile's views and the
global placement of 280f498. Synthesis took 4 minutes, floorplan,
scan and grid 13, global placement 6 and the place stage 37.

The first attempt made the restore port's group before global
placement, and RePlAce stopped at its first Nesterov iteration::

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

280f498 makes the group after global placement and moves its cells
into the region ahead of scan stitching.

2. Result
---------

All timing figures are estimates, since the SRAM view is typical only.
From 3_place_summary.txt, against the placement of the RTL of ea68ff7
(``rtm_top_cts_10``):

====================  ============  ============
Figure                ea68ff7       181cba8
====================  ============  ============
cells                 144,511       146,785
flops                 22,212        22,732
utilization           -             50.9%
setup WNS, SS         -38.2 ps      -71.9 ps
setup TNS, SS         -             -7,831 ps
hold WNS, FF          -13.7 ps      -11.7 ps
====================  ============  ============

Synthesis gives 115,139 cells for the top's own logic (79,629 logic,
22,732 flops). The restore port adds 520 flops (its skid and the
second skid, 128 bits and two entries each) and its control.

3. Reading
----------

The worst path is one SRAM read of buffer 9 into the south role
select's y_roles[155] (-71.9 ps, 12 levels); the next is -45.6 ps
and the hundredth path of 3_place_paths.txt still reads the SRAM
read data into the role selects. The placement target of -45 ps is
missed by this one path.

All 700 cells of u_restore_port lie within 40 um of the west edge,
in the region beside the restore pins (y 227.0 to 259.4 um). The 13
cells beyond are repair_design's long-wire buffers named in its
module, up to x = 513.7 um. The second skid (u_restore_skid) was
placed by wire length next to the strip staging (median x 568.1 um),
so the beats cross the die in one stage from the port skid to it.
