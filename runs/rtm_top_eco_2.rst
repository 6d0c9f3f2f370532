rtm_top ECO 2: incremental route with the stage's congestion settings
=====================================================================

1. Run
------

flow/top/eco.tcl of 958a7bf on detailed route 4's database
(rtm_top_route_4, clock tree 8, RTL of f96c04c), in a folder of its
own with a copy of the flow of 958a7bf, 4 threads. Against ECO 1, the
stage sets the global route stage's layer adjustments before the
incremental route starts, and ends it with ten congestion iterations,
the stage's critical-net share and -allow_congestion, where ECO 1's
end took the tool's defaults (50 iterations, no leave to stop on
overflow).

2. Result
---------

The repairs repeat ECO 1 exactly (5_3_eco_steps.txt), setup WNS at SS
and hold WNS at FF in ps::

    routed           -463.2  -334.5
    repair_design    -463.2  -334.5
    repair_setup     -256.0  -335.1
    repair_hold      -255.4  -242.4

The end of the incremental route, over the same 33,436 nets, started
at 40 minutes into the stage and had printed nothing more after
1 h 57 min. A stack sample of the process at 30 minutes into it showed
FastRoute's maze routing (FastRouteCore::mazeRouteMSMD under
GlobalRouter::updateDirtyRoutes). The run was still going when this
record was written.

3. Reading
----------

The congestion settings did not bring the incremental route within
reach: it reroutes 33,436 nets, a fifth of the design, in maze
routing on a grid whose other nets keep their detailed wires. The
ECO stage serves only when the routed top needs few changes; the
9,123 hold buffers and 19,994 changed cells here come from the tree's
skew on route 4. The next routed top should come from a tree that
keeps its shape at global route, so that its ECO is small. EST-0027
(wire load models on the nets the repairs add) is unchanged.
