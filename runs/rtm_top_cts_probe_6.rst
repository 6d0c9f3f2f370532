rtm_top clock tree probe 6: setup repair after hold repair
=========================================================

1. Run
------

A copy of the flow of c3341b2 in /var/cache/rtm/ph whose only change
is a second ``repair_timing -setup -repair_tns 0 -max_iterations 300``
right after the hold repair, while the kit's delay cells are still
allowed, on placement 19, 6 threads, 54 minutes, beside clock tree 12
on 8 threads.

2. Result
---------

All timing figures are estimates. From 4_cts_steps.txt and
4_cts_clock.txt, setup at SS and hold at FF:

====================  ============  ============
Figure                tree 12       probe 6
====================  ============  ============
after hold repair     -78.1 ps      -78.1 ps
  setup TNS           -49,813 ps    -49,813 ps
after second repair   -             -58.4 ps
  setup TNS           -             -24,603 ps
  hold TNS, FF        -5,623 ps     -7,432 ps
legalised, setup WNS  -87.7 ps      -68.3 ps
legalised, setup TNS  -50,249 ps    -26,230 ps
legalised, hold WNS   -127.8 ps     -127.8 ps
legalised, hold TNS   -6,665 ps     -8,291 ps
hold buffers          9,717         9,717
====================  ============  ============

The second repair resized 882 instances, 834 of them by threshold
voltage and none down, and inserted 3 buffers. The restore and image
input ports no longer lead the worst paths, which start at the south
role select's y_buffer[61] and center_buffer[9] (-68.3 and -66.7 ps).
Whether the delay cells being allowed during it matter was not
tested. The change is taken into the tree stage; its global route was
not run, and the global route running in /var/cache/rtm/fp2 is that
of clock tree 12, without it.
