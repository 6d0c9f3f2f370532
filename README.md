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

The picture is the legally placed top of run `rtm_top_place_9`. The routed
tile is in [doc/images/rtm_tile_routed.png](doc/images/rtm_tile_routed.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with the
tests that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

The tile is routed and signed off: `signoff run signoff/rtm_tile.toml` gives
SIGNOFF PASS on its GDS (`rtm_tile_signoff_2`, flow of commit 4c3a271, tile
RTL 17d1040), and a rebuild from an empty `build/` on another machine gave
the same figures and SIGNOFF PASS again (28 checks). The top is placed and
has a clock tree, but misses setup and hold with it, and is not yet routed.
The RTL is frozen at 39a902a (specification, Section 10.1); the role
selects were changed after it into an OR chain along the row of buffers
(39c00b7, reason `rtm_top_grt_1`). CI passed on 39c00b7 (7 steps). The
figures
below come from the runs named in each row, on the commits named there; the
run records in [runs/](runs/) give the diagnosis of each.

Closed:

* Tile back end. Clock tree, global route, detailed route, GDS and the whole
  sign-off at every corner and in both modes, with `runs/signoff.csv`
  recording its figures.
* Top placement with ideal clocks. From an empty build on commit d2f58bc:
  +18.2 ps setup at SS, TNS 0, SRAM read path +18.2 ps (`rtm_top_place_9`).
* RTL freeze. After it, an RTL change names its reason in its commit.
* `make signoff` takes both levels to GDS and runs the sign-off command and
  the project's own checks (`scripts/make_signoff.sh`). It has not yet run
  from a clean checkout to its end.

Open, in order:

* Top clock tree. The tree builder's tree gives a register latency of 721
  to 927 ps at SS (skew 206 ps), mostly delay buffers that it adds to
  balance its branches. After repair the top misses setup by 146.0 ps at SS
  (the SRAM read paths into the role registers) and hold by 170.4 ps at FF
  with 23,354 hold buffers (`rtm_top_cts_1`). Splitting the wide clock
  gates by place did not shorten the tree and was dropped. A study of the
  tree step (`rtm_top_cts_study_1`) traced the latency to the builder's
  one H-tree over all clock gates and its padding up to the latest gated
  subtree. A root branch of its own for the seven widest gates, an
  unbalance ratio of 1.0 and SLVT clock buffers took the mean from 800 to
  723 ps and the skew from 268 to 227 ps at the tree step. Over the whole
  stage (`rtm_top_cts_2`, now in `flow/top/cts.tcl`) the top then misses
  setup by 98.7 ps at SS and hold by 119.7 ps at FF with 21,313 hold
  buffers; no global route has followed that tree yet.
* Top back end. Global route, detailed route, GDS, the top's sign-off, flat
  timing across the hierarchy, static IR drop with the bump model (R8),
  power on the workload (M7) and the SRAM read path's routed slack (M6)
  have not run to their end. A global route of the placed top without a
  tree overflowed by 179,802 in the middle of the SRAM band, where the role
  selects gather the read data (`rtm_top_grt_probe_1`), and the stage's
  own global route on the tree database by 162,233 (`rtm_top_grt_1`, 2 h
  26 min). The role selects are now an OR chain along the row of
  buffers (39c00b7). Placed on it, the top misses setup by 173.3 ps at SS,
  all on the role registers, against +18.2 ps before (`rtm_top_place_10`);
  its overflow has not been measured yet, as the first probe stopped in
  pin access (DRT-0073).
* Top sign-off. The checks that need no routing ran on the tree database
  (`rtm_top_signoff_cts_1`): placement, macros, structure and crossings
  passed; the open supply pins of the clock network and the tiles' scan
  inputs in the equivalence check were fixed after it (equiv then passed),
  and slack, power and drop wait for routing.
* Size. The top's own logic synthesises to 113,629 cells against the
  40,000 of the limits file, and the tile to 31,349 against 27,000, so the
  corrected planned sizes stand in the specification (Section 9). The
  size check of the top fails and is listed in `signoff/pending`.

## Targets and results

The following table gives each target with the best measured figure so
far. "Estimate" marks a figure that rests on the typical-only SRAM view.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput | ≥ 8.0 points/cycle | 8.0000 | `rtm_top_tb +test=workload`, 39a902a |
| Tile latency (RTL) | ≤ 16 cycles, equal in all tiles | 16 | `rtm_tile_tb`, all 8 runs, 17d1040 |
| Tile latency (routed netlist) | ≤ 16 cycles | 16 (bench on the final netlist) | sign-off `gatesim`, `rtm_tile_signoff_2` |
| Tile setup and hold, routed | ≥ 0 at every corner | setup +27.3 ps at SS, hold +6.0 ps at FF | `rtm_tile_signoff_2`, flow 4c3a271 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks on a rebuild from an empty build | `rtm_tile_signoff_2`, `rtm_tile_signoff_3` (d2f58bc) |
| Top setup WNS at SS, placed | ≥ −45 ps | +18.2 ps (estimate) | `rtm_top_place_9`, d2f58bc, RTL 39a902a |
| Top setup WNS at SS, clock tree | ≥ 0 | −98.7 ps (estimate) | `rtm_top_cts_2`, d42a700 with the tree of the study |
| SRAM read path slack | ≥ 0 | +18.2 ps placed, −94.3 ps with the tree; −173.3 ps placed with the role chain (estimates) | `rtm_top_place_9`, `rtm_top_cts_2`, `rtm_top_place_10` (39c00b7) |
| Hold at FF, top | ≥ 0 | −119.7 ps with the tree, 21,313 hold buffers (estimate) | `rtm_top_cts_2` |
| Tile utilization | 62% final | 62.7% | `rtm_tile_signoff_2`; `make check-targets LEVEL=tile` 62.71% |
| SLVT share | < 25% at each level | tile 1.5%, top 4.3% placed, 7.2% with the tree | `rtm_tile_signoff_2`, `rtm_top_place_9`, `rtm_top_cts_2` |
| Tile port register skew | ≤ 30 ps at SS | 16.5 ps | `make check-targets LEVEL=tile` on the routed tile |
| Tile cells | 27,000 planned (54,000 limit) | 31,349 at synthesis | `rtm_tile_synth`, 17d1040 |
| Top cells, own logic | 20,000 planned (40,000 limit) | 113,629 at synthesis (70,616 logic, 21,616 flops) | `rtm_top_place_9` synthesis, RTL 39a902a |
| Tile outline | 2:1, about 110 × 55 um | 124.9 × 62.9 um core | `rtm_tile_signoff_2` |
| Top die | about 480 × 510 um | 581.04 × 534.60 um | `rtm_top_place_9` |
| Static IR drop | tile 0.5%, top 2.5% | tile 0.39% (at its M6 pins); top not run | `rtm_tile_signoff_2` |
| Tile power | none | 25.5 mW on the bench workload | `rtm_tile_signoff_2` |
| Mutants caught | 85% of 30, 70% of 20 control | tile 30/30 and 20/20, top 30/30 and 19/20 | sign-off `mutants`, tile 17d1040, top 39a902a |
| Coverage | 90% lines and branches | tile 100% and 100%, top 100% lines, 99.6% branches | sign-off `coverage`, same commits |
| Flat timing | ≥ 0 across the hierarchy | tile alone +27.3 / +6.0 ps; top not run | `make flat-timing LEVEL=tile` |
| Sign-off | SIGNOFF PASS at both levels | tile PASS (28 checks); top: placement, macros, structure, crossings and equiv pass on the tree database, the rest not run (no routing) | `rtm_tile_signoff_3`, `rtm_top_signoff_cts_1` |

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
