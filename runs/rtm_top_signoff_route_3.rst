rtm_top sign-off on detailed route 3 (partial)
==============================================

1. Run
------

The stopped route of rtm_top_route_3 (1,713 violations) was taken
through flow/top/finish.tcl of 831be9f in the same copy of the flow,
without the ECO stage (its input named the routed database directly):
GDS, DEF, final database and extracted SPEF. Then the sign-off command,
in three runs side by side, each with its own output folder::

    signoff run signoff/rtm_top.toml --only crossings,structure,routing,antenna,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions -j 4 --out build/signoff/route3_timing
    signoff run signoff/rtm_top.toml --only lvs --out build/signoff/route3_lvs
    signoff run signoff/rtm_top.toml --only drc --out build/signoff/route3_drc

The session ended before most checks did; what is below is all that
had finished.

2. Result
---------

From the final stage's report (6_final_steps.txt), on the extracted
parasitics: setup WNS -703.6 ps at SS (TNS -276,877.8), hold WNS
-202.1 ps at FF (TNS -87,341.0). These are estimates, since the SRAM
view is typical only.

From the sign-off runs::

    PASS  structure    6 of 6 items
    OPEN  crossings    5 of 6 items
    FAIL  routing      4 of 6 items

* crossings: lane 6's core chain now ends on u_core_reset.stage1, the
  first stage of the core reset synchroniser (data rst_n), which feeds
  u_tile6.scan_in[0]. The move of the done_off stage in 10b5442 had
  taken the chain's end there. Fixed in ba7c70e: a flop fed by an
  asynchronous input counts as a first stage. A global placement with
  that flow, in a copy, printed "scan: moving
  u_core_reset/stage1$_DFF_P_ to the start of scan_in[6]".
* routing: 310 shorts (the first: read_data[364] to read_data[620] on
  M2 at 78.246 278.487 um), from the route's 1,713 violations. Its
  rules item did not finish: the machine's memory ran out with five
  runs side by side, and the kernel stopped that item's OpenROAD
  (exit -9).
* lvs, drc and the timing checks had not finished when the session
  ended.

3. Picture
----------

doc/images/rtm_top_routed.png is this GDS (flow/tile/layout_image.py,
one level of hierarchy, so the tiles show as outlines).
