rtm_top sign-off checks on clock tree 4
=======================================

1. Run
------

The sign-off checks that need no routing, and the bench on the
netlist, ran on the database of clock tree 4 (flow of 341d5ae), which
the configuration takes in place of the final one through its top_odb
variable::

    signoff run signoff/rtm_top.toml -D top_odb=build/rtm_top/4_cts.odb \
      --only size,structure,crossings,equiv,placement,macros,grid,sdc,constrained,exceptions \
      --out build/signoff/top_cts4_partial -j 3
    signoff run signoff/rtm_top.toml -D top_odb=build/rtm_top/4_cts.odb \
      --only gatesim --out build/signoff/top_cts4_gatesim

2. Result
---------

::

    PASS  placement    4 of 4 items passed, 120 s
    OPEN  size         1 of 2 items passed, 126 s
            fail cells: 96601 cells (at most 60000), buffers and ties aside
    PASS  structure    6 of 6 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 226 s
            note: compared only with scan_en = 0, u_tile*/scan_in* = 0
    FAIL  crossings    5 of 6 items passed, 355 s
            fail synchroniser/u_ring.start_toggle*: u_ring.done_off_q to
            u_ring.u_sync_done_off.stage1: stage 1 of 2 must feed one
            flip-flop of its own clock and nothing else, and feeds
            u_ring.u_sync_done_off.q, u_tile6.scan_in[0]
    PASS  grid         7 of 7 items passed, 512 s
    PASS  macros       15 of 15 items passed, 520 s
    ERROR sdc, constrained, exceptions: extraction found no routed net
    PASS  gatesim      24 of 24 items passed, 451 s

The grid check passes now: the supply pins that clock tree 1 left open
(rtm_top_signoff_cts_1) are connected. sdc, constrained and
exceptions need extracted parasitics, so they wait for the routed top.

3. Fix
------

The crossings failure is in the scan stitching. The core chain of lane
6 ended, on placement 13, on the first stage of u_ring's done_off
synchroniser (clk, from ring_clk), whose output then fed tile 6's scan
input. The stitching moved only port-fed first stages off a chain's
end, and cross-clock first stages only on the ring chain.
flow/top/global_place.tcl now moves a cross-clock first stage from the
end of every core chain to its start before the tile is spliced in.
That takes effect from global placement on, so the route of clock
tree 4 still has the fault; the crossings miss is listed in
signoff/pending until a run on the fixed flow passes.

The changed global placement ran once in a copy of the flow (placed
tile views, 3 threads, stopped after the scan enable tree). Its chain
report again ended chain 6 on the synchroniser's first stage, and the
new step then printed::

    scan: moving u_ring/u_sync_done_off/stage1$_DFF_P_ to the start of scan_in[6]

The sign-off's crossings check has not run on a database with the
change.
