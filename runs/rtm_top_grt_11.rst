rtm_top global route 11: current RTL on clock tree 10
=====================================================

1. Run
------

``make top-grt NUM_CORES=4`` in ``build/`` on 958a7bf: flow/top/grt.tcl
(route and reports only) on clock tree 10 (rtm_top_cts_10, RTL of
ea68ff7), 4 threads. The stage took 88 minutes, 64 of them in the
route. The detailed route that make then started was stopped after a
few minutes, since it could not end within the time left on the
machine and this tree's skew would have set its timing as before.

2. Result
---------

All timing figures are estimates, since the SRAM view is typical only.
From the stage log's final congestion report::

    Layer    Resource    Demand    Usage (%)    Max H / Max V / Total Overflow
    M4        5434753   1268056       23.33%        2 /  0 /  66
    M6        6204457   1689836       27.24%        3 /  0 / 145
    Total    37637073   9401303       24.98%        6 /  5 / 236

On global-route parasitics, against its own tree stage and against
global route 10 (clock tree 9, RTL of f96c04c):

===================  ============  ============  ============
Figure               tree 10       route 10      route 11
===================  ============  ============  ============
overflow             n/a           216           236
setup WNS, SS        -151.2 ps     -352.8 ps     -546.0 ps
setup TNS, SS        -92,650 ps    -301,105 ps   -370,220 ps
hold WNS, FF         -129.9 ps     -312.7 ps     -214.6 ps
hold TNS, FF         -15,337 ps    -31,974 ps    -245,725 ps
latency mean, SS     761.6 ps      725.8 ps      889.5 ps
latency max, SS      892.2 ps      1,002.4 ps    1,119.5 ps
skew, SS             214.0 ps      375.1 ps      381.8 ps
===================  ============  ============  ============

2,118 lines of the electrical report list pins over a limit; the worst
are the test enables of the south select gate and its copy (1,146 and
1,106 ps against 320 ps) and the south role select's link inputs (up
to 854 ps).

3. Reading
----------

The current RTL's route repeats global route 10. The worst setup path
starts at u_select_south/center_buffer[9], clocked at 1,176 ps at SS:
the copy u_select_gate/u_icg_r1's subtree ends on one BUFx12f that
drives 47 registers over a wire with 656 ps of slew and 218 ps of
delay. The path itself then crosses three pairs' links, with 574 ps of
slew at one AO221 (2,245 ps arrival against 1,680 ps required). The
worst hold path is a scan path from the north role select into
u_select_south/y_buffer[54], whose clock has 221 ps on its last wire.
The tree builder's own clusters below the gate copies (clustered by
the buffer's load limit, up to 47 registers here) and the router's
detours in the role selects' area make these leaf nets long; the
tree stage's estimate does not show them. A tree with sink clusters
of at most 10 registers and 30 um is being built in a copy of the
flow on placement 17 (rtm_top_cts_probe_4).

4. Clock net guides
-------------------

A script read the guides of every clock net in 5_1_grt.odb and summed
the long sides of their boxes per layer, a rough measure of the routed
length that counts a via stack's boxes too. Of 3,756 clock nets, 123
have 150 um or more of guides; 39 of those have 20 pins or more, and
33 lie over 80% on M1 to M3. The longest leaf net below a gate copy is
clknet_3_2_0_u_select_south/select_clk_r1: 48 pins within 83 um
(width plus height) and 380 um of guides, 250 um of them on M1 to M3.
The register tree's clknet_3_2_1_clk_regs has 45 pins within 109 um
and 450 um of guides, 373 um of them on M4 and above.
