rtm_top ECO probe 1: hold repair on the routed wires
====================================================

1. Run
------

flow/top/eco.tcl of 831be9f less its repair_design step (the copy of
the flow was made before that step was added), so hold repair only, on
the routed database of rtm_top_route_3, 8 threads::

    TOP_BUILD=build/rtm_top TILE_VIEW_DIR=build/rtm_tile/views \
      openroad -exit -no_init -threads 8 flow/top/eco.tcl

It was stopped in its detailed route, to free memory for the CI dry
run and the sign-off runs, and wrote no database.

2. Result
---------

From the stage log (estimates, typical-only SRAM view)::

    routed        8.2 min  setup -703.6 ps  TNS -276,877.8  hold -202.1 ps  TNS -87,341.0
    repair_hold  49.9 min  setup -703.6 ps  TNS -351,870.0  hold  -51.3 ps  TNS    -541.9

5,272 endpoints had hold violations. The stage printed "6348 cells
new, resized or moved; 12137 nets touched, 0 of them lose their
wires".

3. Reading
----------

Hold repair on the routed wires works: -202.1 to -51.3 ps in 42 minutes.
Setup TNS grew by about 75,000 ps.

The script found no routed wire left on any touched net. It was not
checked whether the incremental router, started before the repair,
had already taken those nets' wires, so the count is not understood
yet. The detailed route after it had begun on about 60,000 groups when
it was stopped.
