# ------------------------------------------------------------------
# route.tcl    Top fill and detailed route
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/clock_report.tcl
source flow/top/fill.tcl

read_db $build_dir/5_1_grt.odb

set min_routing_layer M2
set max_routing_layer M7
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

place_fill

# A database from an earlier clock tree stage may still hold dont_touch
# cells, whose supply pins global_connect passes over.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# The router stops after 20 iterations, so that a route which does not
# converge still leaves a database, whose violations the sign-off then
# reports. The tile converged in 7. A probe run outside make may stop
# it sooner with DROUTE_END_ITER, for a first database to sign off;
# the stage's stamp does not see that setting.
set end_iter [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 20}]
detailed_route \
  -droute_end_iter $end_iter \
  -output_drc $report_dir/5_2_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

# The kit's LEFs carry no antenna rules, so this check reports the
# nets it could judge, for the record.
check_antennas -report_file $report_dir/5_2_antennas.txt

write_db $build_dir/5_2_route.odb
