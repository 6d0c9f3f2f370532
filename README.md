# Allemande-RTM wave propagator

Allemande-RTM is one hardened reverse-time-migration wave propagator for a
seismic-imaging accelerator, in ASAP7 at 1.1 GHz. It advances an acoustic
wavefield by one time step with an eighth-order 25-point Laplacian, over
cross-sections of 64 × 96 points streamed plane by plane, eight points per
cycle. The same array runs forward, rebuild and receiver (imaging) passes.
The block is eight instances of one hardened tile (`rtm_tile`, one point per
cycle, 16-cycle latency) and a top (`rtm_top`) with the image converters, ten
plane buffers of three 256x256 SRAMs each, the window feeders, the sequencer,
boundary save and restore on four 256x128 SRAMs, and the configuration ring.

![rtm_top after placement: tiles north and south, plane SRAMs in the middle, strip SRAMs east](doc/images/rtm_top_placed.png)

The picture is the legally placed top of run `rtm_top_place_13`. A first
routed top, with 1,713 routing violations left, is in
[doc/images/rtm_top_routed.png](doc/images/rtm_top_routed.png)
(`rtm_top_signoff_route_3`; one level of hierarchy, so the tiles show as
outlines). The routed
tile is in [doc/images/rtm_tile_routed.png](doc/images/rtm_tile_routed.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with the
tests that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

The figures below come from the runs named in each row, on the commits
named there; the run records in [runs/](runs/) give the diagnosis of each.
The tile's build is that of commit 69eba5e (rebuilt from an empty
`build/`). The top's latest complete chain is placement 14 (10b5442),
clock tree 5 (a7f3c59) and global route 5 (a7f3c59); a rebuild from
placement with the flow of 831be9f (tie cells split, repair_design on
global-route parasitics) was in its global route stage when this README
was written. A CI dry run (`.ci/run` on a clean clone with an empty
HOME) passed on 831be9f (7 passed, 0 failed). ba7c70e changes only the
top's global placement stage, which CI does not run; a CI dry run of it
was under way when this README was written.

Closed:

* Tile back end. The tile is routed and signed off: `signoff run
  signoff/rtm_tile.toml` gives SIGNOFF PASS on its GDS (28 checks). The
  latest rebuild from an empty build gave SIGNOFF PASS again at +24.6 ps
  setup and +6.2 ps hold (`rtm_tile_signoff_4`), though not bit-equal to
  the rebuild before it (`rtm_tile_signoff_3`, +27.3 and +6.0 ps);
  `runs/signoff.csv` records the latest figures.
* RTL freeze at 39a902a (specification, Section 10.1). Two changes came
  after it, each with its reason in its commit: the role selects as an OR
  chain along the row of buffers (39c00b7, reason `rtm_top_grt_1`), and
  one link per buffer pair chained from the end pairs to the middle pair
  (7d05f85, reason `rtm_top_place_10`). The top bench (16 of 16,
  bit-exact), coverage, mutants, the four-state reset simulation and a
  lockstep simulation against the frozen role select pass on it.
* `make signoff` takes both levels to GDS and runs the sign-off command and
  the project's own checks (`scripts/make_signoff.sh`). It has not yet run
  from a clean checkout to its end, since the top has not been routed.

Open, in order:

* Top route. Clock tree 5 repairs hold with the kit's delay cells
  (HB4xp67), which cut the hold buffers from 23,886 to 9,671
  (`rtm_top_cts_5`), and its global route ended at an overflow of 463
  (`rtm_top_grt_5`, from 6,319 in `rtm_top_grt_4`), none of it at the
  west edge. A detailed route of that database in a copy of the flow,
  stopped after four iterations for a first database to sign off
  (`DROUTE_END_ITER=3`), went from 90,443 violations to 21,214 and
  17,379 in its first three (43, 46 and 20 minutes on 12 threads;
  `rtm_top_route_3`) and ended the fourth at 1,713. The route of global
  route 4 had stalled at 88,312 (`rtm_top_route_2`). That database went
  to GDS without the ECO stage; on its extracted parasitics setup is
  -703.6 ps at SS and hold -202.1 ps at FF. The sign-off command passed
  structure on it, failed routing with 310 shorts, and found lane 6's
  chain ending on the core reset synchroniser's first stage
  (crossings); lvs, drc and the timing checks did not finish in the
  session (`rtm_top_signoff_route_3`). Hold repair on its routed wires,
  in a copy of the flow, took hold from -202.1 to -51.3 ps in 42 minutes
  (`rtm_top_eco_probe_1`).
  On global-route parasitics 903 pins broke a slew or capacitance
  limit, most of them SRAM read data, and one TIEHI net read 1,712 ps;
  831be9f splits the tie nets at placement, runs repair_design on
  global-route parasitics, and adds a slew and hold ECO stage on the
  routed database (`make top-eco`), which has not run through.
* Top scan. The sign-off's crossings check failed on clock tree 4: lane
  6's chain ended on the first stage of a synchroniser, which then fed
  tile 6's scan input (`rtm_top_signoff_cts_4`). 10b5442 moved that
  stage to the chain's start, and the chain then ended on the core
  reset synchroniser's first stage, whose data is rst_n
  (`rtm_top_signoff_route_3`). ba7c70e also counts a flop fed by an
  asynchronous input as a first stage; a global placement with it, in a
  copy of the flow, moved that stage too. It acts from global placement
  on, so the main build (global route 6 of 831be9f) still has the fault,
  and `rtm_top:crossings` stays in `signoff/pending`.
* Top congestion. One link per buffer pair took the global overflow of the
  placed top from 179,802 (central select, `rtm_top_grt_probe_1`) to 10,776
  (`rtm_top_grt_probe_2`), and the stage's own route of the tree database
  with ten congestion iterations to 3,913 (`rtm_top_grt_2`, from 162,233
  in `rtm_top_grt_1`). The rest lay at the SRAM pin edges of the middle
  pair's channel, which also ends both chains and carries the role words,
  so that channel is now 48 um wide and the die 604.80 um (9baf24b). On
  the same netlist that took the probe's overflow to 7,687 and the placed
  setup to -31.8 ps (`rtm_top_place_12`, in a copy of the flow with the
  placed tile's views). Ten congestion iterations then cleared the bars
  over the tiles that the five-iteration probe had shown (`rtm_top_grt_3`).
  With the delay cells for hold the west edge is clear, and global route
  5's overflow of 463 lies in the SRAM pin channels of the middle band
  ([doc/images/rtm_top_congestion_grt_5.png](doc/images/rtm_top_congestion_grt_5.png)).
* Top timing. Placed with ideal clocks, the top misses setup by 37.8 ps
  on the role registers (`rtm_top_place_13`, `rtm_top_place_14`). Clock
  tree 5 misses setup by 145.1 ps at SS and hold by 109.5 ps at FF
  (`rtm_top_cts_5`; clock tree 4: -165.7 and -117.2 ps); the tiles now
  arrive within 23 ps of their targets at FF (tiles 2 and 3 were 80 ps
  early). Its mean latency is 719 ps at SS with 222 ps of skew, and the
  5% derates on that latency cost every port path about 70 ps at SS and
  50 ps at FF, since the reference register of the port budgets shares
  no pessimism removal with the capturing one. The worst setup paths
  are now inputs into clock-gate enables (save_out_ready, -145.1 ps) and
  the sequencer's pass slot into the south feeder (-143.6 ps). On
  global-route parasitics global route 5 reads -479.2 ps setup and
  -194.3 ps hold. Still needed: a shorter tree, gate enables that do not
  hang on an input port in the same cycle, and a copy of the image
  scale register beside the input stage.
* Top back end. Detailed route, GDS, the top's full sign-off, flat
  timing across the hierarchy, static IR drop with the bump model (R8),
  power on the workload (M7) and the SRAM read path's routed slack (M6)
  have not run. The checks that need no routing ran on clock tree 4:
  placement, structure, equiv, grid, macros and the bench on the netlist
  (gatesim, 24 of 24) pass, size is open and crossings failed
  (`rtm_top_signoff_cts_4`).
* Size. The top's own logic synthesises to 111,356 cells against the
  40,000 of the limits file, and the tile to 31,349 against 27,000, so the
  corrected planned sizes stand in the specification (Section 9). The
  size check of the top fails and is listed in `signoff/pending`.

## Targets and results

The following table gives each target with the best measured figure so
far. "Estimate" marks a figure that rests on the typical-only SRAM view.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput | ≥ 8.0 points/cycle | 8.0000 | `rtm_top_tb +test=workload`, 7d05f85 |
| Tile latency (RTL) | ≤ 16 cycles, equal in all tiles | 16 | `rtm_tile_tb`, all 8 runs, 17d1040 |
| Tile latency (routed netlist) | ≤ 16 cycles | 16 (bench on the final netlist) | sign-off `gatesim`, `rtm_tile_signoff_4` |
| Tile setup and hold, routed | ≥ 0 at every corner | setup +24.6 ps at SS, hold +6.2 ps at FF | `rtm_tile_signoff_4`, flow of 69eba5e |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, on a rebuild from an empty build | `rtm_tile_signoff_4` |
| Top setup WNS at SS, placed | ≥ −45 ps | −37.8 ps (estimate) | `rtm_top_place_13`, 341d5ae |
| Top setup WNS at SS, clock tree | ≥ 0 | −165.7 ps (estimate) | `rtm_top_cts_4`, 341d5ae |
| SRAM read path slack | ≥ 0 | −37.8 ps placed with ideal clocks (estimate); not yet read with the tree or routed | `rtm_top_place_13` |
| Hold at FF, top | ≥ 0 | −117.2 ps with the tree, 23,886 hold buffers (estimate) | `rtm_top_cts_4` |
| Global route overflow, top | 0 | 6,319 on clock tree 4, ten iterations | `rtm_top_grt_4`, 3b475b3 |
| Tile utilization | 62% final | 62.7% | `rtm_tile_signoff_4` |
| SLVT share | < 25% at each level | tile 1.5%, top 6.0% placed, 8.1% with the tree | `rtm_tile_signoff_3`, `rtm_top_place_13`, `rtm_top_cts_4` |
| Tile port register skew | ≤ 30 ps at SS | 11.6 ps (sign-off's figure); 16.5 ps by `make check-targets LEVEL=tile` | `rtm_tile_signoff_4`; `rtm_tile_signoff_3` |
| Tile cells | 27,000 planned (54,000 limit) | 31,349 at synthesis | `rtm_tile_synth`, 17d1040 |
| Top cells, own logic | 20,000 planned (40,000 limit) | 111,356 at synthesis (76,905 logic, 21,684 flops) | `rtm_top_place_11`, 7d05f85 |
| Tile outline | 2:1, about 110 × 55 um | 124.9 × 62.9 um core | `rtm_tile_signoff_4` |
| Top die | about 480 × 510 um | 604.80 × 534.60 um | `rtm_top_place_13` |
| Static IR drop | tile 0.5%, top 2.5% | tile 0.39% (at its M6 pins); top not run | `rtm_tile_signoff_4` |
| Tile power | none | 25.5 mW on the bench workload | `rtm_tile_signoff_4` |
| Mutants caught | 85% of 30, 70% of 20 control | tile 30/30 and 20/20, top 30/30 and 19/20 | sign-off `mutants`, tile 17d1040, top 7d05f85 |
| Coverage | 90% lines and branches | tile 100% and 100%, top 100% lines, 99.6% branches | sign-off `coverage`, tile 17d1040, top 39a902a |
| Flat timing | ≥ 0 across the hierarchy | tile alone +27.3 / +6.0 ps; top not run | `make flat-timing LEVEL=tile` on the build of `rtm_tile_signoff_3` |
| Sign-off | SIGNOFF PASS at both levels | tile PASS (28 checks); top on clock tree 4: placement, macros, grid, structure, equiv and gatesim pass, size open, crossings failed; the rest not run (no routing) | `rtm_tile_signoff_4`, `rtm_top_signoff_cts_4` |

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, lock, the four-state reset simulation, the role chain against the frozen role select, function checks of both levels with coverage and mutants, tile flow through placement with its checks, the top's early run |
| `make tile` | tile from RTL to the final GDS, a database per stage in `build/rtm_tile/` |
| `make top` | top from RTL through placement, with the tile's views from its routed database once it exists, in `build/rtm_top/`; `make top-cts`, `top-grt`, `top-route` and `top-final` follow |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each, and the project's own checks on the final databases, with one line per step in `build/signoff_all/summary.txt` |
| `make flat-timing`, `make check-targets LEVEL=tile` | the project's own flat timing and target figures |
| `signoff run signoff/rtm_tile.toml` | the sign-off of a level (also `rtm_top.toml`) |
| `python3 model/gen_top_vectors.py` | regenerates the top bench vectors (`gen_tile_vectors.py` for the tile) |

`build/` is where every result goes; make it a link to a large disk. A stage is
redone when the content of its inputs changes. `.ci/run` checks the tools and
calls `make ci`.

Tools needed, all installed on the project's machines: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang`), Verilator, Icarus Verilog, KLayout's Python module, and
Python 3.11 with pytest. Only the ASAP7 kit of OpenROAD-flow-scripts is used.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | models of the two SRAM macros |
| `tb/` | tile and top testbenches |
| `model/` | bit-exact Python model, vector generators and their tests |
| `tests/` | generated vectors (`tests/cases/`) and the project's own checks |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis settings and the Tcl stages of each level |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interfaces, review |
