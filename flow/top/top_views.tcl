# ------------------------------------------------------------------
# top_views.tcl    Hand-off views of the final top
# ------------------------------------------------------------------

set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set corner        $::env(VIEW_CORNER)
set views_dir     $::env(VIEW_DIR)
set tile_view_dir $::env(TILE_VIEW_DIR)
set spef_path     [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]

read_db $::env(VIEW_ODB)
set design [[ord::get_db_block] getName]
set suffix [string tolower $corner]
file mkdir $views_dir

# ------------------------------------------------------------------
# One corner per session
# ------------------------------------------------------------------

# With several corners loaded, every view gets the slow corner's
# clock-to-output, which would hide hold misses in the chip.
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    if {[string match *SIMPLE_RVT_FF_nldm_250407* $lib]} continue
    read_liberty $lib
  }
}

# The SRAMs have a typical view only.
read_liberty $platform_dir/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_liberty $tile_view_dir/rtm_tile_$suffix.lib

read_sdc $::env(VIEW_SDC)

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# A placed database, read for a trial, has no tree, so its clocks
# stay ideal and its wires are estimated.
if {$spef_path ne ""} {
  read_spef $spef_path
  set_propagated_clock [all_clocks]
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
write_timing_model -library_name ${design}_$suffix -cell_name $design $views_dir/${design}_$suffix.lib

# ------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

  # Fill, decap and taps have no timing view, so the logical netlist
  # leaves them out. The netlist with supplies keeps them for LVS.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views_dir/$design.v
  write_verilog -include_pwr_gnd $views_dir/${design}_pg.v
}
