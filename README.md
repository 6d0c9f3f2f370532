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

The picture is the legally placed top of run `rtm_top_place_13`. The
routed top of detailed route 4, with 161 routing violations left and
without the ECO stage, is in
[doc/images/rtm_top_routed.png](doc/images/rtm_top_routed.png)
(`rtm_top_signoff_route_4`; one level of hierarchy, so the tiles show
as outlines). The routed
tile is in [doc/images/rtm_tile_routed.png](doc/images/rtm_tile_routed.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with the
tests that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

The figures below come from the runs named in each row, on the commits
named there; the run records in [runs/](runs/) give the diagnosis of each.
The tile was rebuilt from an empty `build/` on the flow of 8463fc8, and
its sign-off repeats that of `rtm_tile_signoff_4` in every figure
(`rtm_tile_signoff_5`). The top on the flow of 5fc8099 (32 um pin
channels and 12 um row gaps, c3a997b) went through placement 17, clock
tree 8 and global route 9 (overflow 229), and through detailed route
(`rtm_top_route_4`: 161 violations after eleven iterations) to a GDS
without the ECO stage, on which the sign-off command ran
(`rtm_top_signoff_route_4`). 958a7bf clones wide clock gates by region
in the tree stage; on placement 17 (RTL of f96c04c) its tree holds
-10.1 ps of hold at FF against -128.1 ps (`rtm_top_cts_9`), but at
global route its skew still grows from 204 to 375 ps and hold is
-312.7 ps (`rtm_top_grt_10`), on leaf clock nets that the router lays
on M1 to M3. These databases were built in a copy of the flow whose
files differ from the commits named in comments only. The top of the
current RTL (ea68ff7, with bb4a6dc and 958a7bf) was rebuilt from
synthesis in `build/` to global route (`rtm_top_cts_10`,
`rtm_top_grt_11`), where it repeats that growth.
A CI dry run (`.ci/run` on a clean clone with an empty HOME)
passed on e9d433e, whose code is that of 958a7bf, the last commit
that changes code (7 passed, 0 failed, 43 minutes); the commits after
it are records and documents.

Closed:

* Tile back end. The tile is routed and signed off: `signoff run
  signoff/rtm_tile.toml` gives SIGNOFF PASS on its GDS (28 checks). The
  latest rebuild from an empty build gave SIGNOFF PASS again at +24.6 ps
  setup and +6.2 ps hold, equal in every figure to the rebuild before it
  (`rtm_tile_signoff_5` and `rtm_tile_signoff_4`; `rtm_tile_signoff_3`
  read +27.3 and +6.0 ps); `runs/signoff.csv` records the figures.
* RTL freeze at 39a902a (specification, Section 10.1). Four changes came
  after it, each with its reason in its commit and in the table of that
  section: the role selects as an OR chain (39c00b7), one link per
  buffer pair (7d05f85), clock-gate enables that no input port reaches
  in the same cycle and a pass select decoded a stage early in each
  feeder (f96c04c, reason `rtm_top_cts_5`), and, in ea68ff7, a register
  stage for the image results ahead of the exit converters and a skid
  with a registered ready on the save stream (reason `rtm_top_cts_8`).
  On ea68ff7 the top bench (16 of 16, bit-exact, 8.0000 points per
  cycle), coverage (100% lines, 99.6% branches), mutants (30/30 and
  19/20), the four-state reset simulation, the role chain simulation
  and the model tests pass. The image stream now leaves one cycle
  later and the save stream one beat later; the write stream is
  unchanged. The surviving control mutant holds the save skid's head
  gate enable open (rtl/rtm_skid.sv, line 72). It only changes
  save_out_data while save_out_valid is low, which the interface leaves
  free, so no bench check catches it and none was added.
* `make signoff` takes both levels to GDS and runs the sign-off command and
  the project's own checks (`scripts/make_signoff.sh`). It has not yet run
  from a clean checkout to its end, since the top has not been routed
  to convergence.

Open, in order:

* Top route. Detailed route 4 is the first top route on the current
  floorplan: global route 9's database, eleven iterations on 12
  threads in 2 h 47 min, from 88,567 violations to 161 (72 shorts, 45
  end-of-line keep-out, 28 metal spacing), nearly all on M4 to M6 in
  two spots in the middle of the die where the north role select's
  links meet (`rtm_top_route_4`). Its GDS, DEF and SPEF were written
  without the ECO stage, and the sign-off command ran on them
  (`rtm_top_signoff_route_4`). Structure, grid, placement, crossings
  and power pass. Its timing reports give setup -463.2 ps at SS and
  hold -334.5 ps at FF, and 2,834 pins over the slew limit at SS,
  which only the ECO stage repairs. Minimum pulse width fails on 80
  clock pins of the south role select and output hold on img_out_data.
  Corners and parasitics pass, and lvs fails only
  on 37 shorts (234 on detailed route 3), one of them a north role
  select net to VDD. Routing, IR drop and the clock checks had not
  finished when the records were written, and drc was not started
  (4.3 hours on detailed route 3).
  Detailed route 3 (old floorplan, 1,713 violations) is superseded.
* ECO stage. It ran for the first time on a routed top (detailed route
  4, 12 threads). Its repairs on the routed parasitics took 21 minutes:
  repair_design left setup at -463.2 ps, setup repair took it to
  -256.0 ps at SS, and hold repair to -242.4 ps at FF with 9,123 hold
  buffers, stopping on scan-in pins behind the skewed tree. Its
  incremental global route of 33,436 nets had not finished after two
  hours (`rtm_top_eco_1`). global_route sets its congestion options
  anew on every call, so that end ran with 50 congestion iterations
  and no leave to stop on overflow; 958a7bf gives it the global route
  stage's ten iterations, layer adjustments and -allow_congestion. A
  second run on the same database with 958a7bf repeated the repairs to
  the same figures, and its incremental route was still in maze routing
  after 1 h 57 min (`rtm_top_eco_2`), so the change gave no gain that
  could be seen. At this size the stage serves only a routed top that
  needs few changes. Its repairs also run with wire load models on the
  nets they add (EST-0027).
* Top clock tree after routing. On clock tree 8 the tree's mean
  latency at SS grew from 754 ps at the tree stage to 871 ps at global
  route 9 and 864 ps routed, and its skew from 264 to 488 ps. The south
  feeder's column copies were clocked at 1,202 ps, below one window
  gate that drove 2,193 registers across the die through a subtree
  eleven buffers deep, reached over an unrepaired wire with 611 ps of
  slew. 958a7bf clones each clock gate whose registers span 300 um or
  more into parts under 250 um (14 gates into 105 copies), and drops
  the wide root branch. At the tree stage (`rtm_top_cts_9`) the mean is
  689 ps, the skew 204 ps, setup -129.1 ps and hold -10.1 ps (tree 8:
  -154.3 and -128.1 ps). At global route 10 the mean grows only 37 ps,
  but the skew grows to 375 ps and hold to -312.7 ps at FF: the router
  lays the tree's leaf nets with the signals on M1 to M3, around the
  congested middle, where the tree stage estimated them on M5 with
  their Steiner length. The worst leaf net has 26 registers within
  91 um and about 315 um of guides on M1 to M3, 247 ps at FF to its
  last register. The current RTL's global route 11 shows the same: a
  copy of the south select gate ends on one buffer driving 47
  registers over a wire with 656 ps of slew (`rtm_top_grt_11`). A
  tree estimated with M3's resistance came out nearly the same tree,
  only 144 ps later in the estimate (`rtm_top_cts_probe_3`); its global
  route had not ended when these records were written. Below the gate
  copies the tree builder clusters registers by its buffer's load
  limit; a tree with clusters of at most 10 registers within 30 um was
  started on placement 17 (`rtm_top_cts_probe_4`). This, not the
  logic, still sets the top's timing.
* Top flow time. Every round but the last two started on a new
  machine with an empty build. The tile takes 76 minutes to its GDS.
  The top of the current RTL took 1 h 39 min from the tile's views to
  placement in `build/`, 74 minutes for its tree (`rtm_top_cts_10`,
  4 threads); global route takes 61 to 72 minutes and detailed route
  2 h 47 min on 12 threads. The ECO stage's incremental global route
  is the next bottleneck.
* Top timing. On the current RTL (ea68ff7) placement misses setup by
  38.2 ps with ideal clocks, on the SRAM read path, and tree 10 by
  151.2 ps at SS and hold by 129.9 ps at FF, on clock gate enables and
  scan shift paths (`rtm_top_cts_10`). At global route 11 setup is
  -546.0 ps and hold -214.6 ps: the worst paths start at south role
  select registers clocked up to 1,176 ps at SS, below a 47-register
  leaf net of a gate copy (656 ps of slew), and cross three pairs'
  links (`rtm_top_grt_11`). On detailed route 4 (clock tree 8, RTL of
  f96c04c) without the ECO stage, setup was -463.2 ps at SS and hold
  -334.5 ps at FF on the extracted parasitics (estimates). The SRAM
  read path's routed slack has not been read on its own, so whether
  the fallback of the specification, Section 8.1, is needed is still
  open.
* Port register skew. bb4a6dc feeds late groups of port registers from
  earlier taps and delays single early registers in the tree stage. On
  clock tree 9 the spread around the mean is -25.3 / +22.5 ps at SS and
  -34.1 / +33.2 ps at FF, within the sign-off's 45.45 ps
  (`rtm_top_cts_9`, estimates); on the current RTL -13.8 / +32.2 and
  -17.2 / +32.8 ps (`rtm_top_cts_10`). The tree's growth at global
  route above would undo it unless the leaf wires are modelled better.
* Top power grid. The static VSS drop on detailed route 3 was 3.50%
  against 2.5% (VDD 1.87%), in the 8 um gap between the middle tiles,
  where no VSS M7 strap reached the gap's M6. 8b64915 narrows the tile
  halo to 0.5 um east and west; a grid built with it has the missing
  vias, and the drop has not been run again.
* Top congestion. Global route on the same netlist, without a tree and
  with the placed tile's views, overflowed by 296 with the old floorplan
  and by 118 with 32 um pin channels and 12 um row gaps, two thirds of
  it on M6 at the channels of the middle pair and of pair 3
  (`rtm_top_grt_probe_4`,
  [doc/images/rtm_top_congestion_probe_4.png](doc/images/rtm_top_congestion_probe_4.png)).
  Global route 8, after the tree on the old floorplan, overflowed by 361
  (`rtm_top_grt_8`). With the routed tile's views placement 17
  overflows by 105. A placement with 16 um row gaps reads -38.0 ps
  against -56.3 ps with 12 um (`rtm_top_place_probe_1`), but its route
  overflows by 336, so the flow keeps 12 um (`rtm_top_grt_probe_5`).
* Flat timing on detailed route 4 gives -528.0 ps setup at SS into
  tile 4 and -334.5 ps hold at FF, and +24.6 / +6.2 ps inside the
  tiles. `make check-targets LEVEL=top` ran on detailed route 3 only
  (SLVT share 9.02%). Both wait for a converged route, as do the SRAM
  read path's routed slack (M6) and the sign-off's IR drop with the bump
  model (R8), whose run on detailed route 4 had not finished.
* Size. The top's own logic synthesises to 112,399 cells (f96c04c)
  against the 40,000 of the limits file, and the tile to 31,349 against
  27,000, so the corrected planned sizes stand in the specification
  (Section 9). The size check of the top fails and is listed in
  `signoff/pending`.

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
| Top setup WNS at SS, placed | ≥ −45 ps | −38.2 ps on the current RTL (estimate; −56.3 ps on placement 17, RTL of f96c04c) | `rtm_top_cts_10` (its placement), 958a7bf |
| Top setup WNS at SS, clock tree | ≥ 0 | −129.1 ps with cloned clock gates on placement 17, −151.2 ps on the current RTL (estimates); −154.3 ps on tree 8 | `rtm_top_cts_9`, `rtm_top_cts_10`, 958a7bf; `rtm_top_cts_8` |
| Top setup and hold, routed | ≥ 0 at every corner | −463.2 ps at SS, −334.5 ps at FF on detailed route 4 without the ECO stage; −255.4 / −242.4 ps after the ECO stage's repairs, before its route (estimates) | `rtm_top_signoff_route_4`, `rtm_top_eco_1`, 5fc8099 |
| SRAM read path slack | ≥ 0 | −37.8 ps placed with ideal clocks (estimate); not yet read with the tree or routed | `rtm_top_place_13` |
| Hold at FF, top | ≥ 0 | −10.1 ps with the tree, 9,945 hold buffers (estimate, placement 17); −129.9 ps on the current RTL; −312.7 and −214.6 ps at global route 10 and 11 | `rtm_top_cts_9`, `rtm_top_cts_10`, `rtm_top_grt_10`, `rtm_top_grt_11`, 958a7bf |
| Scan shift simulation | every chain shifts | top 9 of 9 chains, 50,992 flops (placed); tile 4 of 4 (routed) | `rtm_top_scan_shift_1`, abd5954 |
| Global route overflow, top | 0 | 216 after clock tree 9, 236 on the current RTL (`rtm_top_grt_10`, `rtm_top_grt_11`, 958a7bf); 229 after clock tree 8 (`rtm_top_grt_9`); 105 on placement 17 without a tree | `rtm_top_grt_probe_5`, `rtm_top_grt_probe_4` |
| Tile utilization | 62% final | 62.7% | `rtm_tile_signoff_4` |
| SLVT share | < 25% at each level | tile 1.5%, top 9.02% routed | `rtm_tile_signoff_3`, `make check-targets LEVEL=top` on `rtm_top_signoff_route_3` |
| Tile port register skew | ≤ 30 ps at SS | 11.6 ps (sign-off's figure); 16.5 ps by `make check-targets LEVEL=tile` | `rtm_tile_signoff_4`; `rtm_tile_signoff_3` |
| Tile cells | 27,000 planned (54,000 limit) | 31,349 at synthesis | `rtm_tile_synth`, 17d1040 |
| Top cells, own logic | 20,000 planned (40,000 limit) | 112,399 at synthesis (77,688 logic, 21,688 flops) | synthesis of f96c04c |
| Tile outline | 2:1, about 110 × 55 um | 124.9 × 62.9 um core | `rtm_tile_signoff_4` |
| Top die | about 480 × 510 um | 652.32 × 550.80 um, with 32 um pin channels and 12 um row gaps (604.80 × 534.60 um before) | `rtm_top_grt_probe_4` |
| Static IR drop | tile 0.5%, top 2.5% | tile 0.39% (at its M6 pins); top VDD 1.87%, VSS 3.50% (estimates, before 8b64915) | `rtm_tile_signoff_4`, `rtm_top_signoff_route_3` |
| Tile power | none | 25.5 mW on the bench workload | `rtm_tile_signoff_4` |
| Top power | none | 277.9 mW on the bench workload (estimate) | `rtm_top_signoff_route_3` |
| Mutants caught | 85% of 30, 70% of 20 control | tile 30/30 and 20/20, top 30/30 and 19/20 | sign-off `mutants`, tile 17d1040, top f96c04c |
| Coverage | 90% lines and branches | tile 100% and 100%, top 100% lines, 99.6% branches | sign-off `coverage`, tile 17d1040, top 39a902a |
| Flat timing | ≥ 0 across the hierarchy | tile alone +27.3 / +6.0 ps; top on detailed route 4 without the ECO stage −528.0 / −334.5 ps, inside the tiles +24.6 / +6.2 ps | `make flat-timing`, builds of `rtm_tile_signoff_3` and `rtm_top_signoff_route_4` |
| Sign-off | SIGNOFF PASS at both levels | tile PASS (28 checks); top on detailed route 4: structure, grid, placement, crossings, power, corners and parasitics pass, lvs fails on 37 shorts, slack (18 of 36) and electrical (1 of 13) fail, setup -463.2 ps and hold -334.5 ps in its timing reports, the rest in its record; on detailed route 3: parasitics, corners, power, sdc, constrained and exceptions passed, lvs, routing, electrical, ir, clocks, slack and drc failed | `rtm_tile_signoff_4`, `rtm_top_signoff_route_4`, `rtm_top_signoff_route_3` |

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, lock, the four-state reset simulation, the role chain against the frozen role select, function checks of both levels with coverage and mutants, tile flow through placement with its checks, the top's early run |
| `make tile` | tile from RTL to the final GDS, a database per stage in `build/rtm_tile/` |
| `make top` | top from RTL through placement, with the tile's views from its routed database once it exists, in `build/rtm_top/`; `make top-cts`, `top-grt`, `top-route`, `top-eco` and `top-final` follow |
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
