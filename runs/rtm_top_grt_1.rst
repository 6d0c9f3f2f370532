rtm_top global route 1: the tree database, congested
====================================================

1. Run
------

The global route stage on clock tree 1 (flow of commit bdaecf1), on 8
threads::

    make top-grt NUM_CORES=8

2. Result
---------

Pin access took about 20 minutes and the first global route, with ten
congestion iterations allowed to end congested, 2 hours 26 minutes,
nearly all of it on one thread. The final congestion report::

    Layer   Resource   Demand     Usage   Max H / Max V / Total Overflow
    M2      4258965    1437885    33.76%  7 / 1 / 29793
    M3      5392731    2088219    38.72%  1 / 8 / 4714
    M4      4146107    1472835    35.52%  8 / 1 / 58274
    M5      5661219    2051339    36.23%  2 / 5 / 1762
    M6      5177613    2210909    42.70%  8 / 1 / 66859
    M7      5219841    1140941    21.86%  2 / 4 / 831
    Total   29856476   10402128   34.84%  28 / 20 / 162233

The overflow is that of the probe without a tree (179,802,
rtm_top_grt_probe_1) less what the extra iterations moved, in the same
place: the middle of the SRAM band, on the horizontal layers M4 and M6.

On global-route parasitics the top then read, before any repair::

    step: global_route   163.4 min  ss_wns -780.6  ss_tns -361172.4
                                    ff_hold_wns -281.4  ff_hold_tns -244393.4

against -146.0 ps setup and -170.4 ps hold on the tree's placement
estimate, which is the cost of the detours around the congestion.

3. Not run
----------

The repair rounds of the stage were still running when this record was
written. Detailed routing of a placement with this overflow has not
been tried.

4. Next
-------

The congestion follows from the role selects. Each role bit ORs the
selected row of all ten buffers, so the rows of every buffer travel to
one place in the middle of the band. An OR chain along the row of
buffers (each pair adds its own row to the running result and passes
one word on) would let every cut carry one word per role instead of
ten buffers' rows. It is an RTL change, whose reason is this report.
