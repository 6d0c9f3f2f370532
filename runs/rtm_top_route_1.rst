rtm_top detailed route 1: global route 4, first iteration
=========================================================

1. Run
------

flow/top/route.tcl of 3b475b3 on global route 4, main build, on the
fixed 8 threads, started by make top-route NUM_CORES=8 at 06:41. This
record was written during the second iteration; the session ends
before the route can finish, and the run stops with it.

2. Result
---------

Fill and pin access took about 19 minutes. The first (0th) iteration
took 80.5 minutes (10 h 11 min of CPU) with a peak of 20.7 GB, and
ended at 150,606 violations. From 5_2_route.log::

    Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl        0      0      0      0   2277      0   3217      0   1007      0    436      0
    EOL              0   7439      0   2650      0   1697      0    828      0    281      0     98
    Metal Spacing   25   3215      0   5773      0   2379      0    799      0    512      0    130
    Recheck         39   6388      0   4418      0   2230      0   1210      0    502      0     44
    Short            0  13478    794   6012    190   7153    368   4665    306   3506    101    415
    eolKeepOut       0  38718      0   8720      0  10526      0   5646      0   2083      0    327

Total wire length 5,301,750 um, with 2,339,513 vias.

3. Reading
----------

At 80 minutes an iteration, the stage's 20 iterations would take a day
on 8 threads, unless the count of violations falls fast. M2 holds
the most (eolKeepOut 38,718, shorts 13,478). Where they lie was not
read. The hold buffers at the west edge and the 6,319 overflow of the
global route are the first suspects.
