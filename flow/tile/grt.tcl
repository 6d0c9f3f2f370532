# ------------------------------------------------------------------
# grt.tcl    Tile global route and repair on its parasitics
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/reports.tcl
source flow/tile/settings.tcl
source flow/tile/timing.tcl

read_db $build_dir/4_cts.odb
set_platform_dont_use
set_platform_rc
estimate_parasitics -placement
read_tile_constraints

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

pin_access
global_route \
  -verbose \
  -congestion_iterations 30 \
  -congestion_report_file $report_dir/5_1_congestion.rpt

estimate_parasitics -global_routing

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Hold is repaired to 10 ps here. Extracted after routing, hold at
# FF read 3.5 ps below this stage's estimate, and the tile keeps
# about 5. Legalising the first round's hold buffers cost 10 ps of
# setup and 5 of hold, so a second round repairs what it moved.
set hold_margin 10

repair_design
foreach round {1 2} {
  repair_timing -setup -setup_margin 10
  repair_timing -hold -hold_margin $hold_margin

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -verbose \
    -congestion_report_file $report_dir/5_1_congestion_repair_$round.rpt
  estimate_parasitics -global_routing
}

check_placement -verbose
global_connect
estimate_parasitics -global_routing

write_db $build_dir/5_1_grt.odb

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

write_stage_reports $report_dir/5_1_grt
write_tree_reports $report_dir/5_1_grt
