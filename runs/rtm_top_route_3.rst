rtm_top detailed route 3: global route 5, four iterations
========================================================

1. Run
------

flow/top/route.tcl of 831be9f on global route 5's database (a7f3c59),
in a copy of the flow, 12 threads, stopped after four iterations so
that a first routed database exists to take to GDS and sign-off::

    DROUTE_END_ITER=3 TOP_BUILD=build/rtm_top \
      TILE_VIEW_DIR=build/rtm_tile/views \
      openroad -exit -no_init -threads 12 flow/top/route.tcl

2. Result
---------

From the router's log (DRT-0199 and DRT-0267)::

    iteration   violations   elapsed
    0            90,443      43.1 min
    1            21,214      45.8 min
    2            17,379      19.6 min
    3             1,713      14.9 min

The whole stage took 123.5 minutes (532,100 filler cells, pin
access, four iterations), at a peak of 21.6 GB. The wire is 5.10 m
long, with 2.20 million vias. Of the 1,713 violations left, 645 are
end-of-line keep-out on M2, 150 shorts on M2 and 102 shorts on M6.
check_antennas found no net or pin violations, but the kit's LEFs
carry no antenna rules, so that says little.

3. Reading
----------

On global route 4 the router stalled at 88,312 after three iterations
(rtm_top_route_2). Here the count fell by a factor of ten in the
fourth, and the route would very likely converge within the stage's
20 iterations. The database keeps its 1,713 violations; the sign-off's
drc and routing checks will show them.
