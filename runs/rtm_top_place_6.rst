rtm_top placement 6: RTL fixes placed, repair on the legal placement
====================================================================

1. Run
------

The netlist of placement 5 (RTL 71d555d, 113,316 cells) was placed with
plain global placement, after a second attempt at timing-driven
placement with virtual repairs only had held the placer on one thread
for over 30 minutes at its first iteration and was stopped::

    make top-place NUM_CORES=8

The place stage ran repair_design, then repair_timing on the worst
tenth of the failing endpoints, then legalisation.

2. Result
---------

Timing repair took the worst slack from -464.6 to -74.7 ps, but
legalisation moved 22,592 cells off the macros and lost 95 ps::

    [INFO RSZ-0099] Repairing 285 out of 2851 (10.00%) violating endpoints...
        final | ... |  -74.663 | ... |   2004 | tile_rst_n\[0\]$_DFF_P_/D
    moved 22592 cells off the macros

A trial on the saved placement (build folder exp_t1, not a make
stage) repaired after legalisation instead: repair_design with a slew
margin of 20%, repair_timing on every failing endpoint (6.5 minutes),
and detailed placement again.

===============================  ===============  ===============  ===============
Figure                           Placement 4      Placement 6      Trial on 6
===============================  ===============  ===============  ===============
setup WNS at SS (ps)             -579.9           -169.5           -78.5
setup TNS at SS (ps)             -419,880         -70,057          -464
failing endpoints                n.a.             2,004            55
hold WNS at FF (ps)              -14.6            -14.3            -14.2
SRAM read slack (ps)             -264.6           -145.3           -42.0
standard-cell area (um2)         23,838           24,362           24,936
SLVT share                       0%               2.1%             n.a.
===============================  ===============  ===============  ===============

All figures are estimates, since the SRAM view is typical only. In the
trial every failing endpoint but two was a role register of the north
select (down to -42.0 ps). The worst were the resets of tiles 0 and 1
(-78.5 and -9.9 ps), whose path ran from the synchroniser on the north
edge to one shared inverter in the middle of the die and back out::

    u_core_reset/stage2$_DFF_P_/QN          56.3
    ... five BUFx16 ...                    407.7
    _41_/Y (INVx13, shared by all eight)   492.1
    ... six BUFx16 ...                     882.3
    tile_rst_n[0]$_DFF_P_/D                917.2   slack -78.5

3. Fix
------

Each tile now has two reset registers, one half way and one beside
it, with its own inverter after the last, so tiles enter and leave
reset two cycles after the core reset. The place stage repairs after
legalisation as in the trial (placement 7).

4. Not checked
--------------

Hold was not repaired (clocks are ideal here). The trial's database
was not written through make and is not a record of the flow.
