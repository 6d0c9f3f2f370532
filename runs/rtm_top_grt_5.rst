rtm_top global route 5: clock tree 5 without repair
===================================================

1. Run
------

flow/top/grt.tcl of a7f3c59 (the route stage without repair) on clock
tree 5, main build, 8 threads, as the last stage of
``make top-grt NUM_CORES=8``. The stage took 57.4 minutes to its
route.

2. Result
---------

All timing figures are estimates, since the SRAM view is typical only.
From the stage log's final congestion report::

    Layer   Total overflow
    M2        3
    M3        3
    M4      122
    M5        4
    M6      320
    M7       11
    Total   463

Global route 3 and 4 had 6,319 (M2 2,425, M4 1,599, M6 1,353). The map
(doc/images/rtm_top_congestion_grt_5.png, scripts/congestion_map.py on
5_1_grt_congestion.rpt) shows no overflow left at the west edge; what
is left lies in the SRAM pin channels of the middle band.

On global-route parasitics (5_1_grt_summary.txt, 5_1_grt_clock.txt)::

    setup_wns_ps -479.2 (SS)   setup_tns_ps -207338.5
    hold_wns_ps  -194.3 (FF)   hold_tns_ps   -80431.1
    ss latency mean 756.1, skew 299.8
    ff latency mean 528.8, skew 246.4

Global route 3 read -576.8 and -213.2 ps.

3. Reading
----------

The worst setup paths are SRAM read data into the south role
registers (g_buffer[2].g_sram[0] rd_out[216] into
u_select_south/y_roles[216], -479.2 ps). 5_1_grt_electrical.txt lists
903 slew and capacitance pins: 587 in the role links, whose inputs are
SRAM read data, and 125 in the input and output converters. The worst,
1,712 ps at u_input/g_entry[6].u_convert, sit on one TIEHI net that
synthesis left driving 40 pins of the eight input converters over
165 x 315 um; a second TIEHI drives 8 pins in the output stage. Both
are mended in 831be9f (a tie cell for each pin at placement), which
also runs repair_design on global-route parasitics in this stage.

A detailed route of this database, stopped after three iterations for
a first database to sign off, runs in a copy of the flow
(rtm_top_route_3).
