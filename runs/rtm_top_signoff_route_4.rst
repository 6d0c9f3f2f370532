rtm_top sign-off on detailed route 4 (partial)
==============================================

1. Run
------

The database of rtm_top_route_4 (161 violations) was taken through
flow/top/finish.tcl of 5fc8099 without the ECO stage, in a build folder
of its own whose ECO database is a link to the routed one: final
database, DEF, GDS and extracted SPEF, 4 threads, 10 minutes. Then the
sign-off command, in runs side by side, each with its own output
folder::

    D="-D top_odb=FINAL/6_final.odb -D top_gds=FINAL/6_final.gds"
    signoff run signoff/rtm_top.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 3 $D --out build/signoff/r4_timing
    signoff run signoff/rtm_top.toml --only structure,crossings,routing,antenna,placement,macros,grid,power,ir -j 2 $D --out build/signoff/r4_layout
    signoff run signoff/rtm_top.toml --only lvs $D --out build/signoff/r4_lvs

drc was not started: on detailed route 3 it took 4.3 hours on 3 cores,
more than the time left for these runs.

2. Result
---------

From the final stage's report (6_final_steps.txt and 6_final_clock.txt),
on the extracted parasitics, as estimates since the SRAM view is
typical only:

==================  ===========  ===========
Figure              SS           FF
==================  ===========  ===========
setup WNS           -463.2 ps    -135.9 ps
setup TNS           -679,670 ps  -4,555 ps
hold WNS            -299.9 ps    -334.5 ps
clock latency mean  863.9 ps     635.9 ps
clock skew          488.0 ps     437.0 ps
==================  ===========  ===========

The worst setup skew is 711.7 ps, from the south feeder's column copy
(clock at 1,201.8 ps) into tile 4 (490.2 ps), and the worst hold skew
-592.4 ps, from SRAM g_buffer[9].g_sram[0] (332.9 ps) into the north
role select's cross_row[62] (897.1 ps).

From the sign-off runs, as they stood when this record was written::

    PASS  structure    6 of 6 items
    PASS  grid         7 of 7 items
    PASS  placement    4 of 4 items
    N/A   antenna      the kit has no antenna rules
    PASS  power        4 of 4 items
    PASS  corners      11 of 11 items
    OPEN  lvs          6 of 7 items (37 shorts)
    PASS  parasitics   3 of 3 items
    OPEN  slack        18 of 36 items
    OPEN  electrical   1 of 13 items
    FAIL  crossings    6 of 7 items

The timing run's own reports (timing/func/CORNER/setup.rpt, hold.rpt
and max_slew.rpt) were complete before its verdict, and give in the
functional mode:

======  ===========  ===========  ==================
corner  setup WNS    hold WNS     pins over slew
======  ===========  ===========  ==================
SS      -463.2 ps    -299.9 ps    2,834
TT      -263.6 ps    -307.6 ps    1,434
FF      -135.9 ps    -334.5 ps    1,217
======  ===========  ===========  ==================

The slew misses are led by the north role select's link inputs (1.10 ns
against 0.32 ns), which only the ECO stage repairs, and 3 pins break
the capacitance limit at each corner.

slack fails setup and hold at every corner in both modes, as in the
table above, and two more kinds. Minimum pulse width fails on 80 clock
pins of the south role select (u_select_south/y_buffer[69], -118.1 ps
at SS); its cause was not traced, and the slow clock edges of the long
branches are the likely one. Output hold fails on
img_out_data (-31.6 ps at SS, -61.2 ps at FF, 370 of 690 ports at FF).
electrical fails on slew at every corner (2,833 pins at SS) and on two
capacitance pins of the south role select's links (48.4 fF against
46.1 fF); fanout has no limit.

lvs found 37 shorts, from the route's 72 short violations: one joins
a net of the north role select's link of pair 3 (net5806) to VDD, and
the others join SRAM read data bits to the north role select's links
(read_data[5091] to u_select_north/_1545_, for one). Detailed route 3
had 234. The other six items pass.

crossings failed only on its pending row, which nothing fails under any
more: lane 6's chain no longer ends on a synchroniser's first stage, so
the row was removed. The other checks had not finished.

The project's flat timing (scripts/flat_timing.sh, both netlists with
their SPEF, 4 threads) gave in the functional mode, before its shift
mode run had finished:

==========================  =========  =========
Figure                      SS setup   FF hold
==========================  =========  =========
worst                       -528.0 ps  -334.5 ps
top into tiles              -528.0 ps  -3.7 ps
tiles into top              -133.1 ps  -70.5 ps
inside the tiles            +24.6 ps   +6.2 ps
==========================  =========  =========

Flat, the worst setup path ends inside tile 4 (column_copy[120] into
neighbour_z[120]), 65 ps worse than at the tile's port in the views.
The tiles' own paths keep the figures of the tile's sign-off.

3. Reading
----------

The routed top's timing is set by its clock tree. The tiles and SRAMs
were balanced at the tree stage against register latencies that the
placement estimate of the tree's wires put at 754 ps on average; on the
routed wires the registers average 864 ps, and some branches come
300 ps later than at the tree.

The clock path of u_feeder_south/column_copy[63], read with
report_checks -format full_clock_expanded on the SS parasitics of this
SPEF, shows where (times at SS)::

    clkbuf_1_1_1_clock_root_wide_net/Y           445.2   fanout 4, 82.1 fF
    u_feeder_south/u_window_gate/u_icg/CLK       649.3   slew 610.7, wire 204.1
    u_feeder_south/u_window_gate/u_icg/GCLK      733.0
    clkbuf_leaf_31_u_feeder_south/window_clk/Y  1198.5   eleven buffers below the gate
    u_feeder_south/column_copy[63]/CLK          1201.8

The wide root branch's last buffer drives the south window gate over a
wire whose slew the tree stage's estimate did not show, and the one
gate then needs eleven buffers to reach registers along the whole
south row. Splitting wide gates by region, placing each near its feed,
and repairing the clock nets on global-route parasitics are the
candidates for the next tree.
