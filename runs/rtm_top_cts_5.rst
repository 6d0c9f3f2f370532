rtm_top clock tree 5: delay cells for hold, later feed taps
===========================================================

1. Run
------

flow/top/cts.tcl of a7f3c59 on placement 14, main build, 8 threads
(the clock tree stage of ``make top-grt NUM_CORES=8``). Against clock
tree 4 it changes three things:

* Hold repair may use the kit's delay cells HB1xp67 to HB4xp67, for
  that repair alone. report_buffers in a session on the tile's
  database names HB4xp67_ASAP7_75t_R as the resizer's hold buffer once
  they are free, and BUFx2_ASAP7_75t_R while they are barred.
* A feed searches further for a tap within 30 ps of its aim.
* repair_design takes the placement's wire and slew limits and a
  capacitance margin of 20%.

Why, from reads of clock tree 4's database (4_cts.odb of 341d5ae) in
scratch sessions:

* Of its 23,886 hold buffers (all BUFx2), 13,449 stood within 100 um
  of the west edge. 1,286 stream input bits carried 3 to 5 buffers
  between the pin and the input buffer and 2 to 3 more behind it.
  The largest other group, about 9,500, sat ahead of scan inputs (SI).
* A stream input's hold at FF (aux_in_data[488] into
  u_input/u_aux_skid/spare_data[488]) starts from the reference
  register of the port budgets at 466.6 ps and ends at the capture
  register at 540.6 ps. The clock paths share no pessimism removal, so
  the 5% derates on both count in full, about 50 ps at FF.
* Tiles 2 and 3 had 18 and 16 delay cells. In the kit's tables a
  BUFx2 at FF keeps 0.57 of its delay at SS, and the tree's BUFx16f
  0.65; those tiles came 80 ps early at FF.

2. Result
---------

All timing figures are estimates, since the SRAM view is typical only.
From build/rtm_top/reports/4_cts_steps.txt, setup WNS at SS and hold
WNS at FF in ps::

    tree            -283.0   -149.8
    macros          -224.3   -157.3
    repair_setup    -152.7   -157.4
    repair_hold     -150.1   -109.5
    legalised       -145.1   -109.5

From 4_cts_clock.txt::

    cells 158083, hold_buffers 9671
    ss  setup_wns_ps -145.1   setup_tns_ps -89330.2   hold_wns_ps -84.0
    ff  setup_wns_ps   66.2   hold_wns_ps -109.5   hold_tns_ps -18553.1
    ss  latency mean 719.0, skew 222.2
    ff  latency mean 498.2, skew 170.7

Against clock tree 4: hold buffers 23,886 to 9,671, cells 172,369 to
158,083, setup -165.7 to -145.1 ps (TNS -149,050 to -89,330), hold at
FF -117.2 to -109.5 ps (TNS -34,142 to -18,553). The tiles now arrive
within 10 ps of their targets at SS and within 23 ps at FF (tiles 2
and 3: -3.1 and -11.9 ps, from -79.9 and -77.6).

3. Reading
----------

The worst setup paths are now inputs into clock-gate enables:
save_out_ready into the save queue's entry gate (-145.1 ps, 6 levels),
restore_in_valid into a strip buffer's gate (-127.0), and wf_out_ready
and img_out_ready into the output queues' gates (-100 to -108). A gate's
enable is checked at the gate's own clock pin, which leads its
registers by the subtree below it, while the input delay counts from
the register mean. Next come the sequencer's pass slot into the south
feeder's operand select (-143.6 ps, 9 levels) and the pass type into
the input stage's gates (-103.8).

Tree latency and skew are as in clock tree 4; the derates on a mean
latency of 719 ps still cost the port paths about 70 ps at SS and
50 ps at FF.
