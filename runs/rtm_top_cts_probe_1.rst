rtm_top clock tree probe 1: level balancing
===========================================

1. Run
------

flow/top/cts.tcl of commit 440c0b2 with -balance_levels added to
clock_tree_synthesis, run in a copy of the flow on placement 12
(placed-tile views) on 4 threads::

    TOP_BUILD=build/rtm_top TILE_VIEW_DIR=build/rtm_tile/views \
      openroad -exit -no_init -threads 4 flow/top/cts.tcl

2. Result
---------

All figures are estimates, since the SRAM view is typical only. The
steps report (4_cts_steps.txt), beside clock tree 3 (placement 11,
without the option):

===============  =====================  =====================
step             clock tree 3           probe 1
===============  =====================  =====================
tree             -260.2 / -175.2        -283.1 / -151.3
macros           -229.1 / -166.9        -239.3 / -179.8
repair_setup     -213.6 / -166.9        -152.2 / -179.8
repair_hold      -213.6 / -149.9        -152.2 / -126.1
legalised        -207.4 / -150.7        -199.0 / -116.4
===============  =====================  =====================

Each cell is setup WNS at SS / hold WNS at FF, in ps. Hold TNS after
legalisation is -37,154.8 ps against -67,844.7 ps.

After legalisation the worst setup paths are input ports into the
input skid registers (wf_in_data[245] into u_input/u_wf_skid, 11
levels, -199.0 ps), then the sequencer's image scale register into
the input converters (-147.8 ps). The worst hold paths are feeder
and output registers into the north select's role registers.

3. Reading
----------

The placements differ, so not all of the change is the option's.
Hold improves by 34 ps and its total by half; setup is 8 ps better
once legalised. flow/top/cts.tcl takes the option from this probe.
Legalising the hold buffers cost 47 ps of setup in this probe.

4. Global route in the copy
---------------------------

flow/top/grt.tcl of 217a310 (with repair) then ran on this probe's
database in the same copy, on 4 threads. From its steps report::

    global_route     72.4 min  ss_wns -556.9  ff_hold_wns -284.5  overflow 7,780
    repair_design   129.4 min  ss_wns -565.9  ff_hold_wns -292.2  (633 buffers)
    repair_setup_1  141.6 min  ss_wns -408.6  ff_hold_wns -305.2

The first hold repair (6,574 endpoints at -305.2 ps) then printed no
iteration past its first line for 142 minutes, and the run was
stopped. These timings are why flow/top/grt.tcl no longer repairs.
