rtm_top placement 5: timing-driven global placement stopped
===========================================================

1. Run
------

The RTL of placement 4's fixes (advance two cycles ahead, local restore
close, column and select copies) was synthesised (113,316 cells,
70,482 logic, 21,608 flops) and placed with timing-driven global
placement at its defaults::

    make top-place NUM_CORES=8

2. Result
---------

The run was stopped in global placement after 50 minutes. At the first
timing-driven iteration the placer kept its repairs and went on to
rebuffer every pin of the failing paths, at about 20 pins a second::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO RSZ-0038] Inserted 20683 buffers in 9580 nets.
       Iter   |    Area   | Removed | Inserted |   Pins
        63000 |     -0.3% |   10245 |     7626 |     42852

With a second iteration to come and the place stage's own repair
after it, the stage would have taken over two hours.

3. Fix
------

Global placement keeps none of its repairs
(``-keep_resize_below_overflow 0``), so its timing weights come from
virtual repairs only, and the place stage repairs the worst tenth of
the failing endpoints after repair_design (placement 6).
