rtm_top scan shift 1: every chain of the placed top
===================================================

1. Run
------

The project's scan shift simulation (tests/scan_shift/run.sh, Icarus
Verilog on netlists written from the databases) on the top of placement
17, whose chains carry the routed tile's chains, and on the routed tile
of rtm_tile_signoff_5::

    tests/scan_shift/run.sh --tile build/rtm_tile/6_final.odb \
      --work build/scan_shift_top build/rtm_top/3_place.odb
    tests/scan_shift/run.sh --work build/scan_shift_tile build/rtm_tile/6_final.odb

2. Result
---------

Top, 30 minutes::

    scan_shift: PASS scan_in[0]   scan_out[0]     6345 flops  inverting      98 bits checked
    ...
    scan_shift: PASS scan_in[7]   scan_out[7]     6345 flops  inverting      98 bits checked
    scan_shift: PASS scan_in[8]   scan_out[8]      229 flops  inverting      6214 bits checked
    scan_shift: PASS 9 of 9 chains, 50992 of 50992 scan flops on chains, 6442 shift cycles at 10 ns, 1812 s

Tile, 32 seconds: 4 of 4 chains, 3,663 of 3,663 scan flops on chains.

3. Reading
----------

This is the first run of the scan shift simulation at the top. Each of
the eight core chains passes through its tile's four chains (6,345 or
6,346 flops), and the ring chain holds the 229 flops of ring_clk. The
run was on the placed top, not the routed one, since no routed top
exists on this flow; a routed top's netlist has not been simulated.
