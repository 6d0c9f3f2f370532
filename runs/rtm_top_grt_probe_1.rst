rtm_top global route probe 1: congestion of the placed top
==========================================================

1. Run
------

Global route alone on the placement of the placed-tile views (the same
netlist and flow as placement 9, tile views from the placed tile), no
clock tree, two threads, with the layers and adjustments of
flow/top/grt.tcl::

    read_db 3_place.odb
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M4 0.25
    set_global_routing_layer_adjustment M5-M7 0.10
    pin_access
    global_route -verbose -congestion_iterations 5 -allow_congestion \
      -congestion_report_file congestion.rpt

2. Result
---------

Pin access took about 45 minutes and the route 39 minutes. The final
congestion report::

    Layer   Resource   Demand    Usage   Max H / Max V / Total Overflow
    M2      4268852    1365836   32.00%  6 / 2 / 29292
    M3      5400059    1996920   36.98%  1 / 5 / 15626
    M4      4153114    1366052   32.89%  7 / 2 / 61352
    M5      5664327    1840760   32.50%  2 / 8 / 3224
    M6      5178428    2146943   41.46%  7 / 1 / 69126
    M7      5223952    1057769   20.25%  2 / 4 / 1182
    Total   29888732   9774280   32.70%  25 / 22 / 179802

doc/images/rtm_top_congestion_probe.png, drawn from the report by
scripts/congestion_map.py (overflow summed in 4 um squares, darker is
more), shows where: the middle of the SRAM band (x 180 to 360 um, y 90
to 440 um) and the tile rows' pin edges. The report lists at most
20,000 congested cells, so the picture shows that many. The nets named
in the worst cells are SRAM read data and the role selects' own nets
(u_select_north, u_select_south).

3. Diagnosis
------------

Usage is a third of the resources, so the overflow is local: the role
selects of both halves gather the read data of all 30 SRAMs in the
middle of the band, and M4 and M6, the horizontal layers over the
SRAMs, carry it there. Spreading the selects' cells, or a select copy
per SRAM column, is the next step; neither has been tried.
