rtm_top placement 14: scan stitching fixed
==========================================

1. Run
------

Global placement to placement of placement 13's netlist (RTL 7d05f85)
with flow/top/global_place.tcl of 10b5442, which moves a synchroniser's
first stage from the end of a core chain to its start, in the main
build with the routed tile's views, on 8 threads::

    make top-grt NUM_CORES=8

(the placement stages of that call). The log shows the move:
"scan: moving u_ring/u_sync_done_off/stage1$_DFF_P_ to the start of
scan_in[6]".

2. Result
---------

All timing figures are estimates, since the SRAM view is typical only.
From build/rtm_top/reports/3_place_summary.txt::

    cells            142062
    flops            21684
    slvt_pct         6.0
    utilization_pct  56.2
    setup_wns_ps     -37.8
    setup_tns_ps     -3739.9
    hold_wns_ps      -14.3

This is placement 13 within a few cells; the worst paths are the same
SRAM read paths into the role registers. Placement took 48 minutes
after a global placement of 15.
