rtm_top detailed route 4: global route 9, eleven iterations
==========================================================

1. Run
------

flow/top/route.tcl of 5fc8099 on global route 9's database
(rtm_top_grt_9, the wider floorplan of c3a997b), in the copy of the
flow that built it, 12 threads, with the router stopped after eleven
iterations (0 to 10)::

    DROUTE_END_ITER=10 TOP_BUILD=build/rtm_top \
      TILE_VIEW_DIR=build/rtm_tile/views \
      openroad -exit -no_init -threads 12 flow/top/route.tcl

The copy's flow files differ from 5fc8099 in comments only. The run
was started directly and not by make, since make wanted to redo the
tree stage on a changed stamp whose cause was not found.

2. Result
---------

From the router's log (DRT-0199 and DRT-0267):

==========  ==========  ==========
iteration   violations  minutes
==========  ==========  ==========
0           88,567      51.1
1           19,990      50.2
2           16,966      19.1
3            1,289      12.5
4              322       4.7
5              209       3.0
6              192       1.6
7              188       1.5
8              177       3.0
9              170       4.9
10             161       4.6
==========  ==========  ==========

The stage took 2 h 47 min: 669,816 filler cells, pin access in
6.4 minutes, track assignment, and 2 h 36 min of detailed route, at a
peak of 23.0 GB. The wire is 5.30 m long (M3 1.30 m, M5 1.03 m, M6
0.92 m, M2 0.87 m, M4 0.75 m, M7 0.42 m), with 2.29 million vias.

Of the 161 violations left, 72 are shorts, 45 end-of-line keep-out,
28 metal spacing, 7 end-of-line spacing, 7 cut spacing and 2 cut
shorts; 87 lie on M6, 31 on M4 and 29 on M5. They sit in two places,
around (320 to 340, 260 to 300) um and (380 to 400, 240 to 280) um,
on the north role select's links (the first: chain_in[2432] of pair 2
against a net of pair 0's link on M6 at 332.8, 269.8 um).
check_antennas found no violation, which says little, since the kit's
LEFs carry no antenna rules.

3. Reading
----------

This is the first top route to reach a few hundred violations. Route
3 (global route 5, old floorplan) stood at 1,713 after four
iterations; here the count fell to 322 by iteration 4 and then by a
few a round. The rest are in the middle of the die, where the north
role select's links meet, and global route 9 overflowed most on M6.
The ECO stage's own detailed route starts from this database.
