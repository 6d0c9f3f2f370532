rtm_top ECO 1: repairs on the wires of detailed route 4
======================================================

1. Run
------

flow/top/eco.tcl of 5fc8099 (setup repair ahead of hold, from 670fc75)
on the database of rtm_top_route_4, in the copy of the flow that built
it, 12 threads::

    TOP_BUILD=build/rtm_top TILE_VIEW_DIR=build/rtm_tile/views \
      openroad -exit -no_init -threads 12 flow/top/eco.tcl

2. Result
---------

All figures are estimates, since the SRAM view is typical only. From
5_3_eco_steps.txt, on the parasitics extracted from the routed wires:

=============  =======  ===========  ===========  ===========
step           minutes  setup, SS    setup TNS    hold, FF
=============  =======  ===========  ===========  ===========
routed         7.8      -463.2       -679,670     -334.5
repair_design  10.6     -463.2       -655,311     -334.5
repair_setup   12.3     -256.0       -563,943     -335.1
repair_hold    21.3     -255.4       -599,646     -242.4
=============  =======  ===========  ===========  ===========

Setup repair resized 1,319 cells (1,267 of them to another threshold
voltage), cloned 3 and swapped pins on 2 in its 300 moves, and stopped
at tile 4's operand op_z[120] from the south feeder's column copy
(RSZ-0062). Hold repair found 10,942 failing endpoints, inserted 9,123
hold buffers (+1.0% area) and stopped at -242.4 ps on scan-in pins such
as u_feeder_south/op_source[126] (RSZ-0064). During that repair the
resizer reported EST-0027 (no estimated parasitics, wire load models
used), so the new buffers' wires were not modelled.

After legalisation the stage counted 19,994 cells new, resized or
moved and 36,931 nets touched, of which 18,327 lost their wires. Its
incremental global route of 33,436 nets had run for over an hour on
one thread when this record was written; its detailed route, the
final stage and the sign-off have not run.

3. Reading
----------

Setup repair on the routed wires gained 207 ps where the worst paths
are long nets, but the remaining misses come from the clock: the south
feeder's column copies are clocked at about 1,200 ps at SS against
490 ps for tile 4. The hold misses on scan-in pins are between
neighbours in a chain on branches some hundreds of ps apart. Both need
the tree fixed, not more repair. The incremental global route of a
third of the nets is as slow as the repair route that 192dd23 removed
from the global route stage; a full reroute from the guides may be
faster.
