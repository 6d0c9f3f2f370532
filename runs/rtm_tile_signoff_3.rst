rtm_tile sign-off 3: the tile rebuilt from an empty build
=========================================================

1. Run
------

The tile was rebuilt from RTL to GDS on a new machine with an empty
build/ (flow of commit d2f58bc, RTL 17d1040), and the whole sign-off
and the project's own tile checks ran on it::

    make tile-final NUM_CORES=8
    signoff run signoff/rtm_tile.toml --out build/signoff/rtm_tile
    make check-targets LEVEL=tile
    make flat-timing LEVEL=tile FLAT_OUT=build/checks/flat_timing_tile
    tests/scan_shift/run.sh --work build/scan_shift_tile build/rtm_tile/6_final.odb
    tests/reset_four_state/run.sh

The tile took 66 minutes from synthesis to its GDS, of which about 30
in detailed routing on 8 threads.

2. Result
---------

The sign-off passed::

    SIGNOFF PASS rtm_tile: 28 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels, faults

Every figure equals that of sign-off 2 (setup +27.3 ps at SS, hold
+6.0 ps at FF, power 25.54 mW, 31,349 cells at synthesis), so the tile
rebuilds exactly from committed files at a fixed thread count. The
record check now finds the tile's row in runs/signoff.csv, hence 28
checks against 27.

The own checks passed: utilization 62.71%, SLVT 1.51%, port register
skew 16.5 ps at SS and 10.0 ps at FF; flat timing of the tile alone
+27.3 ps setup and +6.0 ps hold; the scan shift simulation through all
four chains (3,663 flops, 1,012 shift cycles); the four-state reset
simulation (400 core and 36 ring cycles with every control known).
