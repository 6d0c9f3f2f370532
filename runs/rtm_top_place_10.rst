rtm_top placement 10: the role chain
====================================

1. Run
------

Synthesis and placement of the top with the role selects as an OR chain
of links along the row of buffers (RTL 39c00b7), flow of 39c00b7, in the
main build on 8 threads::

    make top-cts NUM_CORES=8

2. Result
---------

The following table compares the placement with that of the frozen RTL.
All figures are estimates, since the SRAM view is typical only.

==========================  =================  =================
Figure                      Placement 9        Placement 10
==========================  =================  =================
synthesised cells           113,629            120,898
select unit cells           about 40,000       47,242
placed cells                n/a                151,054
setup WNS at SS (ps)        +18.2              -173.3
setup TNS at SS (ps)        0                  -121,060.4
SRAM read path WNS (ps)     +18.2              -173.3
hold WNS at FF (ps)         -14.3              -14.2
utilization                 58.6%              58.7%
SLVT share                  4.3%               5.6%
==========================  =================  =================

Every worst endpoint is a role register (u_select_north/y_roles,
u_select_south/y_roles). The chain puts five links and the wire across
two and a half SRAM pairs between an end SRAM and its role register,
where the former select had a balanced OR tree. Placement repair
started at -189.5 ps and ended at -173.3 ps.

3. Not checked
--------------

A global route probe on the repaired global placement (before
legalisation) stopped in pin access with DRT-0073, so the chain's effect
on the overflow has not been measured yet. The clock tree stage, with
the SRAM clocks now 50 ps ahead of their neighbouring registers, was
running when this record was written.
