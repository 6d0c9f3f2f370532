rtm_top placement 4: first placement of the registered reset and SRAM pins
=========================================================================

1. Run
------

The RTL of commit 4d7829e (a reset register beside each tile, the
front-end move computed a cycle ahead, registered SRAM pins) was
synthesised and placed from an empty top build, with tile views taken
from the routed tile (rtm_tile_route_2)::

    make tile-views TILE_VIEW_ODB=build/rtm_tile/6_final.odb
    make top-place NUM_CORES=8

Synthesis gave 111,374 cells (69,199 logic, 20,718 flops). The place
stage still ran repair_design only, with no timing repair.

2. Result
---------

The following table compares placements 3 and 4 at SS with ideal
clocks.

===============================  ===============  ===============
Figure                           Placement 3      Placement 4
===============================  ===============  ===============
cells after repair               138,002          140,810
utilization                      58.0%            58.2%
setup WNS (ps)                   -911.1           -579.9
setup TNS (ps)                   -755,228         -419,880
hold WNS at FF (ps)              -82.2            -14.6
SRAM read slack (ps)             -232.3           -264.6
===============================  ===============  ===============

The reset and front-end paths are gone from the worst list. A second
timing session on the saved database (scan inputs and the restore
valid set aside, to see what lies behind them) read WNS -325.8 ps and
TNS -269,374 ps, with these endpoint groups:

==========================================  =========  ============
Endpoint group                              Endpoints  Worst (ps)
==========================================  =========  ============
u_select_north/y_roles (role registers)     121        -283.7
exit converters (u_output/g_exit)           55         -258.4
entry converters (u_input/g_entry)          58         n.a.
tile 0 and 1 op_z pins                      36         -241.6
u_feeder_south/tile_advance                 4          -299.1
u_strip/restore_in_ready                    1          -325.8
scan_out[7]                                 1          -284.5
==========================================  =========  ============

3. Diagnosis
------------

Every one of these paths is mostly wire. Each BUFx12 or BUFx16
repeater on the long nets adds 60 to 110 ps at the platform's signal
RC.

* advance: the output stage (at x = 508 um) decides it, and the feeder
  copies beside the south tiles (down to x = 24 um) register it. The
  path crossed the die twice, output stage to feeder logic and feeder
  logic to the copy, 620 ps of wire in all::

      u_output/advance$_SDFF_PP0_/QN   148.5   (fanout 11)
      ... four BUFx16 ...              771.7
      u_feeder_south/_6182_/Y (AND2)   918.5
      ... three BUFx12 ...            1139.8
      slack                           -299.1

* restore_in_ready: the ready register fed the accept back to the
  sequencer in the middle of the die and returned through its
  restore_enable, eight long repeaters in all.
* op_z of the north tiles: a register in the south feeder drives the
  centre column that the north tiles read for their z neighbours,
  across the whole SRAM band (ten BUFx16).
* y_roles: one row select register drives the row select of all ten
  plane buffers (1,280 AND gates) through a 420 ps buffer tree before
  the data mux starts.
* scan_out[7]: the chain ends in tile 7 in the south-east, and its scan
  output pin stood on the north edge.
* Converters and the SRAM read path are weak cells that timing repair
  was never asked to size (an INVx1 of 162 ps on the read path).

4. Fix
------

The next run takes all of these together (placement 5): advance
decided two cycles ahead and carried by a register beside each unit,
with output queues of four words; the strip stage closing its own
restore port on the last beat; each feeder keeping a copy of the other
half's centre column beside its tiles; row and buffer selects copied
beside the SRAMs they steer; scan pins beside their tiles;
timing-driven global placement; and timing repair at placement.
