rtm_tile sign-off 6: the tile rebuilt on a fourth new machine
============================================================

1. Run
------

The tile was rebuilt from RTL to GDS with an empty build/ (tile flow
and RTL unchanged since sign-off 4), and the whole sign-off ran on it::

    make tile NUM_CORES=8
    signoff run signoff/rtm_tile.toml

The tile took 36 minutes from synthesis to its GDS with the machine
otherwise idle, and the sign-off 14 minutes beside two top clock
tree stages.

2. Result
---------

The sign-off passed::

    SIGNOFF PASS rtm_tile: 28 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels, faults

Setup +24.6 ps at SS, hold +6.2 ps at FF, cell area 4,895.4 um2, wire
length 140,216 um, power 25.51 mW and static drop 0.39%, equal to
sign-off 5 in every figure read. The project's own tile checks
(check-targets, flat timing, scan shift) were not run on this build.
