rtm_top clock tree 11: placement 18
===================================

1. Run
------

``make top-cts NUM_CORES=8`` in ``build/`` on placement 18 (RTL of
181cba8, flow of 280f498), 8 threads, 36 minutes. The tree stage is
that of 958a7bf (wide clock gates cloned by region).

2. Result
---------

All timing figures are estimates, since the SRAM view is typical only.
The stage cloned 13 clock gates into 101 copies (4_cts_gates.txt).
From 4_cts_steps.txt, setup WNS at SS and hold WNS at FF in ps::

    tree            -1319.2  -157.7
    macros          -1325.0  -163.5
    ports           -1331.4  -163.5
    repair_design    -238.0  -163.5
    repair_setup      -76.8  -163.7
    repair_hold       -76.8  -119.4
    legalised        -108.4  -117.7

From 4_cts_clock.txt and 4_cts_ports.txt, against clock tree 10 (RTL
of ea68ff7):

====================  ============  ============
Figure                tree 10       tree 11
====================  ============  ============
cells                 160,339       162,651
hold buffers          10,084        10,086
setup WNS, SS         -151.2 ps     -108.4 ps
setup TNS, SS         -92,650 ps    -52,448 ps
hold WNS, FF          -129.9 ps     -117.7 ps
hold TNS, FF          -15,337 ps    -13,084 ps
latency mean, SS      761.6 ps      773.2 ps
skew, SS              214.0 ps      209.4 ps
port spread, SS       -13.8/+32.2   -27.6/+17.8 ps
port spread, FF       -17.2/+32.8   -29.2/+24.4 ps
====================  ============  ============

3. Reading
----------

Setup repair reached -76.8 ps; hold repair then raised setup TNS from
-40,375 to -52,628 ps, and legalisation took WNS to -108.4 ps. The
worst setup path is the north feeder's window gate enable (-108.4 ps,
8 levels). Next come input ports into the input skids' and the
restore port skid's data registers: img_in_data into
u_input/u_img_skid/spare_data (-104.8 ps) and restore_in_data[69]
into u_restore_port/u_skid/out_data (-100.3 ps). Each such path has
three or four cells, two of them hold buffers (HB4xp67, 134.7 and
191.6 ps at SS on restore_in_data[69]), while its register is clocked
12 ps before the port registers' mean. Why hold repair needed that
much delay on a port whose minimum input delay is 0 from the mean
arrival was not read.

The worst hold paths at FF are scan shift paths inside u_input
(source_stage and slot_source, -117.7 ps).
