rtm_top clock tree 4: level balancing on placement 13
=====================================================

1. Run
------

flow/top/cts.tcl of 341d5ae (clock tree with -balance_levels) on
placement 13, main build with the routed tile's views, 8 threads::

    make top-cts NUM_CORES=8

2. Result
---------

All timing figures are estimates, since the SRAM view is typical only.
From build/rtm_top/reports/4_cts_steps.txt, setup WNS at SS and hold
WNS at FF in ps::

    tree            -283.0   -149.8
    macros          -233.1   -155.8
    repair_setup    -140.9   -156.0
    repair_hold     -137.5   -116.3
    legalised       -165.7   -117.2

From 4_cts_clock.txt::

    cells 172369, hold_buffers 23886
    ss  setup_wns_ps -165.7   setup_tns_ps -149050.4   hold_wns_ps -98.0
    ff  setup_wns_ps   63.2   hold_wns_ps -117.2   hold_tns_ps -34142.3
    ss  latency mean 726.1, min 647.8, max 869.0, skew 221.2
    ff  latency mean 502.4, skew 170.5

Against clock tree 3 (placement 11, no level balancing): setup -207.4
to -165.7 ps, hold -150.7 to -117.2 ps, mean latency 798 to 726 ps at
SS; skew 191 to 221 ps; hold buffers 18,143 to 23,886.

The tiles arrive within 21 ps of their targets at SS; at FF tiles 2
and 3 arrive 80 and 78 ps early. The plane SRAMs lead their registers
by 123 to 151 ps at SS.

3. Reading
----------

The worst setup paths are now the stream inputs into the input skid
registers (aux_in_data[488] into u_input/u_aux_skid/out_data[488],
-165.7 ps). The input delay is taken at the register nearest the mean
arrival; the skid registers sit behind a clock gate and a later leaf,
so at FF the minimum input delay of 0 fails hold there, and hold
repair put nine BUFx2 (about 400 ps at SS) ahead of the register,
which then fails setup. The fix is in the tree: the port registers'
clocks near the mean at both corners. It is not made in this run.
Next come the sequencer's image scale register into the input
converters (-132.2 ps) and the sequencer's pass slot into the south
feeder (-132.0 ps).

The worst hold paths are output stage and buffer registers into the
north select (u_output/result_data[3], -117.2 ps at FF).
