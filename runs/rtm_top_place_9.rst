rtm_top placement 9: the place stage from an empty build
========================================================

1. Run
------

Both levels were rebuilt from an empty build/ on a new machine: the
tile from RTL to its GDS (the same figures as rtm_tile_signoff_2), its
views from the routed tile, then the top from synthesis through
placement, RTL of 39a902a and flow of commit d2f58bc::

    make tile-final NUM_CORES=8
    make top-place NUM_CORES=8

The top's synthesis gave 113,629 cells (70,616 logic, 21,616 flops),
54 fewer than the two-dimensional select copies of 035c640.

2. Result
---------

The three repair rounds on the legal placement ended as follows::

    round 1   Repairing 2799 ...   final   -16.307 ps
    round 2   Repairing 1611 ...   final   +15.307 ps
    round 3   Repairing   81 ...   final   +17.835 ps

===============================  ===============
Figure                           Placement 9
===============================  ===============
setup WNS at SS (ps)             +18.2
setup TNS at SS (ps)             0.0
hold WNS at FF (ps)              -14.3
SRAM read slack (ps)             +18.2
cells (with taps)                146,617
SLVT share                       4.3%
utilization (macros counted)     58.6%
===============================  ===============

All figures are estimates, since the SRAM view is typical only. The
result agrees with placement 8 (+19.6 ps), which reused an older global
placement, so the place stage holds on the current commit.

3. Not checked
--------------

Clocks are ideal, so hold is not repaired at this stage.
