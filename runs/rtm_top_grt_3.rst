rtm_top global route 3: clock tree 4, stopped in repair
=======================================================

1. Run
------

flow/top/grt.tcl of 217a310 on clock tree 4 (main build, 8 threads)::

    make top-grt NUM_CORES=8

It was stopped seven minutes into repair_design, after the same step
on clock tree probe 1 in a copy of the flow had run for 40 minutes
without finishing its first pass. flow/top/grt.tcl no longer repairs
on global-route parasitics (global route 4).

2. Result
---------

All timing figures are estimates, since the SRAM view is typical only.
Global route with ten congestion iterations, 63.5 minutes::

    Layer   Resource   Demand    Usage   Max H / Max V / Total Overflow
    M2      4609748    1364307   29.60%  8 / 0 / 2425
    M3      5831463    2042207   35.02%  0 / 4 / 472
    M4      4485205    1239668   27.64%  4 / 0 / 1599
    M5      6028870    1902829   31.56%  1 / 3 / 255
    M6      5449817    1813211   33.27%  5 / 0 / 1353
    M7      5497293     863816   15.71%  0 / 3 / 215
    Total   31902396   9226038   28.92%  18 / 10 / 6319

On global-route parasitics before repair::

    global_route  63.5 min  ss_wns -576.8  ss_tns -659626.3
                            ff_hold_wns -213.2  ff_hold_tns -86010.9

doc/images/rtm_top_congestion_grt_3.png is drawn from the congestion
report by scripts/congestion_map.py. The bars over the tiles that
placement 12's five-iteration probe showed are gone after ten
iterations. The worst 20 um squares are now at the west edge (x 0,
y 200 to 320 um: 3,400, 1,100 and 960), where the stream inputs enter:
clock tree 4 put up to nine hold buffers ahead of each input skid
register (rtm_top_cts_4), and they crowd the edge. The rest is at the
middle pair's SRAM pin edges (x 180 and 360 um).

3. Not checked
--------------

The worst paths on global-route parasitics were not written, since the
stage's reports come after repair.
