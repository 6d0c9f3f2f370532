rtm_top global route 4: clock tree 4, no repair
===============================================

1. Run
------

flow/top/grt.tcl of 3b475b3 (no repair on global-route parasitics) on
clock tree 4, main build, 8 threads, started by::

    make top-route NUM_CORES=8

which goes on to detailed routing. A first start on 6c117e4 stopped
after its global route with STA-0341 (incomplete command at end of
file), since flow/top/grt.tcl was edited while it ran; the stage reads
its script as it goes.

2. Result
---------

All timing figures are estimates, since the SRAM view is typical only.
The route is that of global route 3 (74.6 minutes, overflow 6,319, the
same congestion report), and so are its timing figures::

    ss  setup_wns_ps -576.8   setup_tns_ps -659626.3   hold_wns_ps -197.0
    ff  setup_wns_ps -366.6   hold_wns_ps -213.2   hold_tns_ps -86010.9
    ss  latency mean 821.0, min 728.8, max 1125.1, skew 396.3
    ff  latency mean 586.5, skew 339.4

On these parasitics the clock's skew at SS grows from 221 ps (tree
estimate) to 396 ps, and tiles 2 and 3 arrive 88 and 96 ps early at SS
and 156 and 153 ps early at FF.

The worst setup path (5_1_grt_timing.txt) is the read data of
u_buffers/g_buffer[6].g_sram[0] into u_select_south/center[9]: the SRAM
pin's net takes 935 ps to the first link gate, whose input slew is out
of its limit. 5_1_grt_electrical.txt lists 1,437 lines of slew and
capacitance misses, the worst 1,125 ps of slew against 320 ps on the
input converters of entry 6 (u_input/g_entry[6].u_convert). These are
the misses that repair on global-route parasitics would buffer; the
stage skips it (flow/top/grt.tcl gives the reason).
