# ------------------------------------------------------------------
# finish.tcl    Top final database, GDS and extracted timing
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/reports.tcl
source flow/top/settings.tcl
source flow/top/clock_report.tcl
read_top_timing

set stage_start [clock seconds]
set prefix $report_dir/6_final
file delete ${prefix}_steps.txt

read_db $build_dir/5_3_eco.odb
global_connect

# ------------------------------------------------------------------
# Database and DEF
# ------------------------------------------------------------------

# Both are written ahead of extract_parasitics, which drops the
# router's patches from the database.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# The platform's .lyt names its LEF relative to the DEF's folder, and
# a GDS streamed with a wrong path loses its vias with only a warning.
# A run-time copy names every LEF by its absolute path.
set lef_paths [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach tag $vt_tags {
  lappend lef_paths $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
lappend lef_paths $platform_dir/lef/fakeram7_256x256.lef $platform_dir/lef/fakeram_256x128.lef \
  $tile_view_dir/rtm_tile.lef

set lefs ""
foreach path $lef_paths {
  append lefs "<lef-files>[file normalize $path]</lef-files>"
}
set stream [open $platform_dir/KLayout/asap7.lyt]
set tech [read $stream]
close $stream
regsub {<lef-files>[^<]*</lef-files>} $tech $lefs tech
set stream [open $build_dir/klayout.lyt w]
puts -nonewline $stream $tech
close $stream

# The tiles come from their own routed GDS. The kit ships no layout
# for the fakeram SRAMs, which stay as empty cells.
set tile_gds [expr {[info exists ::env(TILE_GDS)] ? $::env(TILE_GDS) : "build/rtm_tile/6_final.gds"}]
set gds_files {}
foreach tag $vt_tags {
  lappend gds_files [file normalize $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds]
}
lappend gds_files [file normalize $tile_gds]

set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=rtm_top \
  -rd in_def=$build_dir/6_final.def \
  -rd in_files=[join $gds_files " "] \
  -rd layer_map= \
  -rd seal_file= \
  -rd out_file=$build_dir/6_final.gds \
  -rd tech_file=$build_dir/klayout.lyt \
  -rm $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

set_platform_dont_use
read_sdc $flow_sdc
set_top_rc
set_propagated_clock [all_clocks]

# One rule set serves both corners, each read into its own corner.
# Read without -corner, the SPEF left fast-corner hold 6 ps off
# sign-off's.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}
read_top_constraints
report_step $prefix extracted

write_stage_reports $prefix
write_clock_reports $prefix
