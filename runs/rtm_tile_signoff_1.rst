rtm_tile sign-off 1: first routed tile
======================================

1. Run
------

The global-route result of rtm_tile_grt_3 was filled, routed in detail,
finished and streamed, and the whole sign-off ran on it::

    make tile-final
    signoff run signoff/rtm_tile.toml --out build/signoff/tile_full -j 8

Fill and decap cells of the neighbouring cells' Vt go in before the
router, so it routes around their M1. Detailed routing took 68 minutes
on 4 threads, the machine being loaded, and ended clean::

    iteration      0     1    2    3   4
    violations  7278   836  398   16   0

    Total wire length = 138816 um.   Total number of vias = 325990.

The GDS was streamed with a run-time copy of the kit's .lyt that names
every LEF by its absolute path, and sign-off found every wire and via
of the database in it.

2. Diagnosis
------------

Sign-off gave SIGNOFF FAIL with two failures, neither in the layout:

* slack: its only failing item was the pending row rtm_tile:slack from
  before the tree ("nothing fails under the pending row"). Every slack
  item passed.
* record: runs/signoff.csv held no row for rtm_tile.

Every other check passed, among them drc (0 markers beyond the 10270
that stock blocks also have), lvs, routing, ir and clocks.

Hold at FF had 4.3 ps left, in a delay line from stage 6 to stage 7
whose capture branch runs 29 ps behind the launch::

    0.1228 ^ u_image_14/g_step[5].value[12]$_DFF_P_/CLK
    0.1516 ^ u_image_14/g_step[6].value[12]$_DFF_P_/CLK
    0.0043   slack (MET)

The tile is to keep about 5 ps for flat timing. Global route had
estimated 7.8 ps there, so extraction read 3.5 ps less.

3. Fix
------

The pending row was removed. Hold repair at global route now aims at
10 ps instead of 8. The run record is written by the next whole run
with --record.

4. Results
----------

The table lists sign-off's figures for this layout.

========================  ===========  ===========  ===========
Figure                    SS           TT           FF
========================  ===========  ===========  ===========
Setup WNS func (ps)       +28.5        +168.8       +199.3
Hold WNS func (ps)        +11.1        +9.6         +4.3
Output hold (ps)          +74.3        +49.1        +34.3
Mean clock latency (ps)   238.2        174.1        139.2
Port skew (ps)            11.6         9.3          8.1
========================  ===========  ===========  ===========

Shift mode gave the same hold and over 5.49 ns of setup. Clock skew
was 29.7 ps, clock slew at TT 27.9 ps (limit 60), IR drop 0.37% on VDD
and 0.41% on VSS (limit 0.5%), power 25.4 mW, utilisation 62.4% with
35913 cells and 1.5% SLVT.
