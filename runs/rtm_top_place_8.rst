rtm_top placement 8: three repair rounds, tile views with wire delay
===================================================================

1. Run
------

The place stage alone was repeated on the global placement of
placement 7 (netlist of RTL 035c640), with the three repair rounds and
tile views that read back the routed tile's extracted parasitics::

    make tile-views
    make -o build/rtm_top/3_global.odb -o build/rtm_top/1_synth.v \
         -o build/rtm_top/2_floorplan.odb -o build/rtm_top/3_scan.odb \
         -o build/rtm_top/3_pdn.odb top-place NUM_CORES=8

2. Result
---------

The rounds ended as follows on the legal placement::

    round 1   Repairing 2856 ...   final   -24.474 ps  (before legalising)
    round 2   Repairing 1532 ...   final    +5.026 ps
    round 3   Repairing   51 ...   final   +20.011 ps

The following table compares placements 7 and 8 at SS with ideal
clocks. All figures are estimates, since the SRAM view is typical
only.

===============================  ===============  ===============
Figure                           Placement 7      Placement 8
===============================  ===============  ===============
setup WNS (ps)                   -89.3            +19.6
setup TNS (ps)                   -12,768          0.0
hold WNS at FF (ps)              -14.7            -14.7
SRAM read slack (ps)             -89.3            +19.6
utilization (macros counted)     58.6%            58.6%
===============================  ===============  ===============

3. Not checked
--------------

Hold is not repaired at this stage, since the clocks are ideal. The
run reused the global placement of placement 7, so its netlist has the
two-dimensional select copies of 035c640 (the same logic as the flat
vectors of 39a902a) and the scan-enable nets named like their buffers.
A placement from an empty build on the current commit has not yet run
to its end.
