rtm_tile sign-off 5: the tile rebuilt on a third new machine
============================================================

1. Run
------

The tile was rebuilt from RTL to GDS with an empty build/ (tile flow
and RTL unchanged since sign-off 4), and the whole sign-off ran on it::

    make tile NUM_CORES=8
    signoff run signoff/rtm_tile.toml

The tile took 76 minutes from synthesis to its GDS, beside the top's
synthesis and two top placements on 4 threads each, and the sign-off
20 minutes.

2. Result
---------

The sign-off passed::

    SIGNOFF PASS rtm_tile: 28 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels, faults

Every figure in build/signoff/rtm_tile/report.json equals that of
sign-off 4: setup +24.6 ps at SS, hold +6.2 ps at FF, cell area
4,895.35 um2, wire length 140,216 um, power 25.51 mW. The detailed
route took 25.5 minutes on 8 threads and left no violation.

3. Noticed
----------

This rebuild repeats sign-off 4 in every figure read, where sign-off 4
differed from sign-off 3 by 1.1 um2 of cell area; the cause of that
difference is still not traced. The project's own tile checks
(check-targets, flat timing, scan shift) were not run on this build.
