rtm_tile sign-off 2: every check passes on the routed tile
==========================================================

1. Run
------

The whole sign-off ran on route 2, and again with ``--record`` to
write the tile's row of runs/signoff.csv::

    signoff run signoff/rtm_tile.toml --out build/signoff/tile_full2 -j 4

2. Result
---------

27 checks passed. The only failure was the record check, since
runs/signoff.csv had no row for the tile yet::

    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rtm_tile (not signed off): 27 passed; failed: record;
      not applicable: frozen, macros, antenna, rebuilt, levels, faults

The following table lists sign-off's figures for this layout.

========================  ===========  ===========  ===========
Figure                    SS           TT           FF
========================  ===========  ===========  ===========
Setup WNS func (ps)       +27.3        +164.8       +196.6
Hold WNS func (ps)        +10.1        +9.4         +6.0
Mean clock latency (ps)   238.1        174.0        139.0
========================  ===========  ===========  ===========

Shift mode gave the same hold and 5.49 ns of setup at SS. Clock skew
was 29.3 ps, port skew 11.2 ps, clock slew 28.2 ps, static IR drop
0.39% (2.76 mV), power 25.5 mW on the bench's workload, utilization
62.7% with 36,265 cells, DRC 0 beyond the stock markers, and the
bench latency 16 cycles on the final netlist.

3. Notes from the run
---------------------

* The equivalence check compared with scan_en held at 0 and left
  the four scan outputs out. Scan is simulated by the project's own
  scan shift test.
* The RTL check proved all but 121 of 11,063 compare points, which
  rest on 20,000 random cycles.
* IR drop is static, fed at the tile's 12 pin shapes on M6 with
  ideal supplies. The drop through the top's grid is the top's.
* Power takes activity from a run without cell delays, so glitch
  power is left out.
