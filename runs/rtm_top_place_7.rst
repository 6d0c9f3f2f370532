rtm_top placement 7: repair on the legal placement
==================================================

1. Run
------

The RTL of commit 035c640 (two reset registers per tile) was
synthesised (113,683 cells, 70,682 logic, 21,616 flops) and placed
from an empty top build, with the place stage repairing on the legal
placement: repair_design with a 20% slew margin, then repair_timing on
every failing endpoint, then legalisation again::

    make top-place NUM_CORES=8

2. Result
---------

Timing repair reached -24.6 ps on the legal placement, and the
legalisation after it lost 65 ps::

    [INFO RSZ-0099] Repairing 2835 out of 2835 (100.00%) violating endpoints...
        final | ... |  -24.576 |     -363.6 |   -10136.4 |   1436 |

The following table compares placements 6 and 7 at SS with ideal
clocks. All figures are estimates, since the SRAM view is typical
only.

===============================  ===============  ===============
Figure                           Placement 6      Placement 7
===============================  ===============  ===============
setup WNS (ps)                   -169.5           -89.3
setup TNS (ps)                   -70,057          -12,768
hold WNS at FF (ps)              -14.3            -14.7
SRAM read slack (ps)             -145.3           -89.3
cells after repair               142,687          146,477
utilization (macros counted)     58.4%            58.6%
SLVT share                       2.1%             3.1%
===============================  ===============  ===============

Every failing endpoint is a role register of the north select, fed by
an SRAM read (19 of the worst 20) or the cross-row select. The tile
resets no longer appear.

3. Trial of more rounds
-----------------------

Two more rounds of repair_timing and legalisation on the saved
placement (build folder exp_t2, not a make stage) took 5 and 2
minutes on 8 threads::

    round 1 (the run)   -89.34 ps
    round 2              +5.89 ps   TNS 0
    round 3             +13.91 ps   TNS 0, hold at FF -14.45 ps

4. Fix
------

The place stage runs three rounds. The tile views of this run came
from a session that extracted the tile's parasitics but never read
them back, so the views held no wire delay inside the tile (internal
slack 161 ps at SS where it is 109 ps with the wires). The views now
read the extracted SPEF, and placement 8 repeats the place stage with
them.
