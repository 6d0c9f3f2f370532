# ------------------------------------------------------------------
# grt.tcl    Top global route and repair on its parasitics
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/reports.tcl
source flow/top/settings.tcl
source flow/top/clock_report.tcl
read_top_timing

set stage_start [clock seconds]
set prefix $report_dir/5_1_grt
file delete ${prefix}_steps.txt

read_db $build_dir/4_cts.odb
set_platform_dont_use
read_sdc $flow_sdc
set_top_rc

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# M7 is the top's highest signal layer, and the tiles keep M1 to M6
# inside their outlines.
set min_routing_layer M2
set max_routing_layer M7
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# M2 to M4 keep the tile's 0.25 for pin access. The straps on M5 to
# M7 are already routing blockages, so those layers keep only 0.10: a
# flat 0.10 overflowed a third as much as a flat 0.25 on the earlier
# placement.
set_global_routing_layer_adjustment $min_routing_layer-M4 0.25
set_global_routing_layer_adjustment M5-$max_routing_layer 0.10

pin_access

# On the earlier placement the SRAM band still overflowed by 452,000
# after three rounds, at about seven minutes a round. The route is kept,
# with its overflow in the summary, so that repair and reports run.
# The worst tenth of the nets by slack keep their paths while the
# congestion iterations detour the rest. On global route 5, SRAM read
# data detoured through the SRAM band's overflow to about 450 um of M2
# to M4 for 187 um between pins, 842 ps to the first gate.
#
# The layer range of set_routing_layers -clock binds only the tree's
# inner nets. Leaf nets, which reach the registers, were laid with the
# signals on M2 and M3 and detoured, so the tree's mean latency grew
# 72 ps over the tree stage's estimate and its skew to 329 ps on clock
# tree 11. Resistance-aware routing counts clock nets among the
# critical ones and lifts them to the upper layers: on the same tree
# the mean grew 5 ps, the skew stayed at 242 ps and hold at FF at the
# tree stage's -117 ps.
utl::teeFileBegin ${prefix}_congestion.txt
global_route \
  -verbose \
  -congestion_iterations 10 \
  -critical_nets_percentage 10 \
  -resistance_aware \
  -allow_congestion \
  -congestion_report_file ${prefix}_congestion.rpt
utl::teeFileEnd

# The estimate leaves ideal clock nets without wires.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
read_top_constraints
report_step $prefix global_route

# ------------------------------------------------------------------
# No repair here
# ------------------------------------------------------------------

# The stage routes and reports only. On global route 8 repair_design
# on these parasitics took 104 minutes and the incremental route after
# it over an hour, for setup from -477.5 to -470.1 ps, while the ECO
# stage (flow/top/eco.tcl) runs repair_design again on the routed
# wires' own parasitics. Hold is repaired there too: on clock tree
# probe 1's database the first hold round on these parasitics printed
# nothing for 142 minutes and was stopped.

check_placement -verbose
global_connect

write_db $build_dir/5_1_grt.odb

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

write_stage_reports $prefix
write_clock_reports $prefix

# Total overflow of the route.
set stream [open ${prefix}_congestion.txt]
set text [read $stream]
close $stream
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $text -> overflow]} {
  error "no congestion total in ${prefix}_congestion.txt"
}
set summary [open ${prefix}_summary.txt a]
puts $summary [format "overflow_%-8s %s" route $overflow]
close $summary
