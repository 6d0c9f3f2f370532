rtm_top detailed route 2: global route 4, three iterations
==========================================================

1. Run
------

flow/top/route.tcl of 3b475b3 on global route 4's database, in a copy
of the flow (the main build had moved on), 8 threads::

    TOP_BUILD=build/rtm_top TILE_VIEW_DIR=build/rtm_tile/views \
      openroad -exit -no_init -threads 8 flow/top/route.tcl

It was stopped in its fourth iteration, since at its rate it could not
end within the session, and it wrote no database.

2. Result
---------

From the router's log (DRT-0199 and DRT-0267)::

    iteration   violations   elapsed
    0           150,606      80.5 min (rtm_top_route_1 read the same)
    1            86,279      75.2 min
    2            88,312      38.1 min

After iteration 2, M2 held 13,788 end-of-line keep-out and 8,343 short
violations, M4 11,358 and 6,368; peak memory was 21.4 GB.

3. Reading
----------

The count stalled between iterations 1 and 2. With the overflow of
6,319 that the global route left, the router would need many more
iterations of about 40 minutes. Global route 5 (463) is the next
database to route (rtm_top_route_3).
