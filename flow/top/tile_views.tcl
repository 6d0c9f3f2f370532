# ------------------------------------------------------------------
# tile_views.tcl    Abstract and timing views of the placed tile
# ------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner       $::env(VIEW_CORNER)
set views_dir    $::env(VIEW_DIR)

read_db $::env(TILE_ODB)

# ------------------------------------------------------------------
# One corner per session
# ------------------------------------------------------------------

# With several corners loaded, every view gets the slow corner's
# clock-to-output, which would hide hold misses at the top.
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    if {[string match *SIMPLE_RVT_FF_nldm_250407* $lib]} continue
    read_liberty $lib
  }
}

read_sdc $::env(VIEW_SDC)

# ------------------------------------------------------------------
# Clock and parasitics
# ------------------------------------------------------------------

# Before the tree is built each clock net drives hundreds of
# registers directly, and propagating it gives nonsense latency. The
# clock stays ideal until no clock net drives more than 64 pins.
set widest 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set widest [expr {max($widest, [llength [$net getITerms]])}]
}
if {$widest <= 64} {
  set_propagated_clock [all_clocks]
}
puts "widest clock net $widest pins"

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The timer sees extracted parasitics only once they are read back
# from SPEF. Without that the views carried no wire delay at all.
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $views_dir/rtm_tile_[string tolower $corner].spef
  file mkdir $views_dir
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

file mkdir $views_dir
report_checks -path_delay max -group_path_count 1 -format end
write_timing_model -library_name rtm_tile_[string tolower $corner] \
  -cell_name rtm_tile $views_dir/rtm_tile_[string tolower $corner].lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/rtm_tile.lef
}
