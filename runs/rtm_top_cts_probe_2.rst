rtm_top clock tree probe 2: port register groups and single registers
=====================================================================

1. Run
------

The port register section of flow/top/cts.tcl as committed with this
record, applied to the final database of clock tree 8
(rtm_top_cts_8) in a scratch session on 2 threads. The session read
that database and the functional SDC, estimated placement parasitics
with propagated clocks, and then sourced the tree stage's own
procedures and the port section alone. In the flow the section runs
before repair; here it ran after clock tree 8's repair, so the slack
below is the section's own cost and not a flow figure.

2. Result
---------

All figures are estimates, since the SRAM view is typical only. The
spread of the 1,935 port registers of clk around their mean, in ps,
from 4_cts_ports.txt:

=========  ==============  ==============
round      SS              FF
=========  ==============  ==============
0          -55.4 / +51.7   -40.2 / +42.5
1          -49.4 / +14.8   -45.7 / +23.7
final      -29.1 / +21.9   -34.3 / +23.6
=========  ==============  ==============

The sign-off allows 45.45 ps either side (5% of the period) at every
corner. In round 0 six late groups got a feed from an earlier tap (the
wave queue's head gate, 256 registers at +29.6 ps, the south window
gate, the south role gate and three single-register leaves at up to
+51.7 ps), and 179 single registers more than 30 ps early got delay
cells. Four of the fed groups then came 16 to 42 ps early and got
delay cells in round 1. Round 2 found nothing more to move. No late
register needed a move to another leaf net, so that path has not
run. Its leaf walk was merged into tree_leaves after this run.

From 4_cts_steps.txt, setup WNS at SS and hold WNS at FF:

==========  ==========  ==========  ===========
step        setup       TNS         hold
==========  ==========  ==========  ===========
before      -154.3      -130,610    -128.1
ports       -157.7      -144,432    -127.5
==========  ==========  ==========  ===========

3. Reading
----------

The feeds overshoot: a late group lands 16 to 42 ps early, since the
tap search accepts a tap up to 30 ps before its aim. The delay cells of
the next round absorb that. Only a full tree stage with the later
repairs, and a routed top, show whether the spread holds; the sign-off
measures it on the extracted parasitics. The single registers' delay
cells lengthen the hold paths from the input ports (hold TNS at FF
-31,943 to -42,172 ps), which the repair after the section handles.
