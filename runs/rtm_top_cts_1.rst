rtm_top clock tree 1: the tree builder's tree, tiles and SRAMs hung on it
=========================================================================

1. Run
------

The clock tree stage on placement 9 (flow of commit bdaecf1)::

    make top-grt NUM_CORES=8      # runs top-cts first

flow/top/cts.tcl detaches the eight tile clock pins and the 34 SRAM
clock gates, builds the register tree, hangs each tile 215 ps (its own
latency) ahead of the register mean and each SRAM on the mean of its
32 nearest registers, repairs design rules, setup on the worst
endpoints (300 moves) and hold with a 5 ps margin, and legalises.

2. Result
---------

==============================  ===========  ===========
Step (45 minutes in all)        setup at SS  hold at FF
==============================  ===========  ===========
tree                            -374.0       -189.4
tiles and SRAMs hung            -255.1       -185.4
setup repair                    -142.8       -185.4
hold repair                     -142.8       -173.9
legalised                       -146.0       -170.4
==============================  ===========  ===========

Register latency at SS was 721 to 927 ps (mean 806, skew 206 ps), and
at FF 461 to 636 ps (skew 174 ps). Every tile and SRAM ended within
10 ps of its target but one (u_tile4, fed from the earliest tap). Hold
repair added 23,354 buffers and stopped at -170.4 ps; TNS fell from
-377,753 to -99,788 ps. SLVT share 5.2%, utilization 59.5%. All
figures are estimates, since the SRAM view is typical only.

The worst setup paths are the SRAM read paths (M6 of the review):
rd_out of the row-2 SRAMs of buffers 2 and 8 into the role registers
of u_select_north, at -146.0 ps, against +18.2 ps with ideal clocks.

3. Diagnosis
------------

The capture clock path of one register (u_buffers/g_buffer[9]) runs
through 16 BUFx16f delay buffers (delaybuf_*, about 330 ps) that the
tree builder put in to balance its branches; the register latency of
about 800 ps is mostly such padding, and the 5% derate on it costs
each path tens of picoseconds. The spread of 206 ps feeds both the
setup misses and the hold buffers.

Two trials on the placement of the placed-tile views (a copy of the
flow in its own folder, TILE_VIEW_ODB set to the placed tile) gave:

* the same tree (trial 1): -165.0 ps setup, -158.9 ps hold, 22,553
  hold buffers, skew 206 ps;
* each clock gate with more than 256 registers split into copies by
  place, 90 copies (trial 2): latency and spread unchanged (mean 795,
  p5 to p95 755 to 857 ps), and each enable net then crossed the die
  (-1,291 ps at SS before repair). The split was dropped.

4. Next
-------

The SRAM clocks should lead their read-data registers rather than
follow their nearest registers, and the tree's padding needs its
source found: the tree of each clock gate and the macro tree's
balancing against the register tree.
