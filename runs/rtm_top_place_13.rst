rtm_top placement 13: the wide floorplan in the main build
==========================================================

1. Run
------

Floorplan to placement of placement 11's netlist (RTL 7d05f85) on the
floorplan of placement 12 (48 um channel for the middle pair, die
604.80 x 534.60 um), in the main build with the routed tile's views,
on 8 threads::

    make top-place NUM_CORES=8

A first attempt on 9baf24b stopped when its session ended, in the
third repair round. Its first two rounds had ended at -40.0 and
-37.8 ps. flow/top/place.tcl now runs two rounds, which saves about
20 minutes; this run is of that flow (341d5ae).

2. Result
---------

All timing figures are estimates, since the SRAM view is typical only.
From build/rtm_top/reports/3_place_summary.txt::

    core_um          602.640 x 532.440
    cells            142054
    flops            21684
    slvt_pct         6.0
    utilization_pct  56.2
    setup_wns_ps     -37.8
    setup_tns_ps     -3734.8
    hold_wns_ps      -14.2
    sram_read_wns_ps -37.8

The worst setup paths are still an end SRAM's read data into the role
registers (u_buffers/g_buffer[0].g_sram[2] into
u_select_north/y_roles[1018], 11 levels).

3. Not checked
--------------

No global route probe ran on this placement; placement 12's probe in
the copy of the flow stands for its congestion.
