rtm_top sign-off checks on the clock tree database
==================================================

1. Run
------

The sign-off checks that need no routing ran on the database of
clock tree 1 (flow of commit bdaecf1), which the configuration takes
in place of the final one through its top_odb variable::

    signoff run signoff/rtm_top.toml -D top_odb=build/rtm_top/4_cts.odb \
      --only placement,slack --out build/signoff/top_cts_partial
    signoff run signoff/rtm_top.toml -D top_odb=build/rtm_top/4_cts.odb \
      --only grid,ir,macros,structure,crossings,equiv,power \
      --out build/signoff/top_cts_partial2

2. Result
---------

Placement, macros, structure and crossings passed. Slack, power and
drop could not run, since extraction finds no routed net. Two checks
failed::

    FAIL  equiv   fail macros: 32 of 16142 macro inputs differ from the
                  synthesised netlist: u_tile7/scan_in[0], ...
    FAIL  grid    fail pins: 13094 supply pins are on no net of their
                  kind: clkbuf_regs_0_clk/VDD, clkbuf_regs_0_clk/VSS, ...

3. Fixes
--------

The 6,547 cells behind the open supply pins are the clock network,
which the tree stage marks dont_touch to keep it out of setup repair.
global_connect passes over dont_touch cells. The tree stage now takes
the mark off before its global_connect, and the route stage clears
any mark that an older tree database still holds before its own; on
this database that left no supply pin open.

The 32 macro inputs are the tiles' scan inputs, which synthesis ties
low and the flow splices into the top's chains. A tile reads them only
in shift, so the equivalence check now holds them low beside scan_en
([[inserted]] in signoff/rtm_top.toml). equiv then passed on the same
database::

    PASS  equiv   6 of 6 items passed, 118 s
          note: compared only with scan_en = 0, u_tile*/scan_in* = 0

The grid fix has not yet run through the sign-off, since the tree
stage has not been repeated.
