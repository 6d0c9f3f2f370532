# ------------------------------------------------------------------
# flat_timing.tcl    One mode and corner of flat timing
# ------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design       $::env(FLAT_DESIGN)
set mode         $::env(FLAT_MODE)
set corner       $::env(FLAT_CORNER)
set section      $::env(FLAT_SECTION)
set ideal_top    [expr {$::env(FLAT_IDEAL_TOP) eq "1"}]
set srams        {fakeram7_256x256 fakeram_256x128}
set tile_module  rtm_tile
set start_time   [clock seconds]

proc progress {text} {
  puts [format "flat_timing: %4d s  %s" [expr {[clock seconds] - $::start_time}] $text]
}

file delete $section ${section}.paths

# ------------------------------------------------------------------
# Timing views, one corner
# ------------------------------------------------------------------

# The kit's Liberty has timing groups on outputs and a few arcs that
# only its FF views carry. Both warn once per cell.
suppress_msg 1111 1212

foreach vt {LVT RVT SLVT} {
  set libs [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]]
  if {![llength $libs]} {
    error "no $vt Liberty for corner $corner in $platform_dir/lib/NLDM"
  }
  # Two SIMPLE RVT FF files hold the same library. The older is read.
  foreach lib $libs {
    if {[string match *SIMPLE_RVT_FF_nldm_250407* $lib]} continue
    read_liberty $lib
  }
}

# The SRAMs have a typical view only, which the top SDC derates.
foreach sram $srams {
  read_liberty $platform_dir/lib/NLDM/$sram.lib
}

progress "views read"

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}

link_design $design

set tiles {}
foreach cell [get_cells -quiet -filter "is_hierarchical == 1 && ref_name == $tile_module" *] {
  lappend tiles [get_full_name $cell]
}
if {[llength [get_cells -quiet -filter "is_hierarchical == 0 && ref_name == $tile_module" *]]} {
  error "$tile_module is linked as a leaf cell, not from its netlist"
}
set tiles [lsort -dictionary $tiles]

proc owner {name} {
  foreach tile $::tiles {
    if {[string match $tile/* $name]} {
      return $tile
    }
  }
  return top
}

set sram_cells [get_cells -quiet -filter "ref_name =~ fakeram*" *]

progress "linked"

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The top goes first. Each tile's SPEF then adds the inside part of
# the nets at the tile pins to the networks that the top began.
set top_spef $::env(FLAT_SPEF)
if {$top_spef ne ""} {
  read_spef $top_spef
} elseif {!$ideal_top} {
  error "no SPEF for $design"
}
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

progress "parasitics read"

# ------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------

# Drivers without parasitics are listed by report_parasitic_annotation.
# Those that drive nothing (dummy clock loads, open outputs) are fine.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set unannotated_tile 0
set unannotated_top  0
set partial_drivers  -1
set examples         {}
set listing ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial_drivers $count
    set listing partial
    continue
  }
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set listing none
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  if {$listing ne "none"} continue
  set side [expr {[owner $name] eq "top" ? "top" : "tile"}]

  # Without the top's SPEF every top driver is listed.
  if {$side eq "top" && $ideal_top} {
    incr unannotated_$side
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input || is_hierarchical == 1"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {![llength $loads] && ![llength $outputs]} continue
  } elseif {[get_ports -quiet $name] eq ""} {
    error "unannotated driver $name not found in the netlist"
  }
  incr unannotated_$side
  if {[llength $examples] < 20} {
    lappend examples $name
  }
}
if {$partial_drivers < 0} {
  error "report_parasitic_annotation gave no count of partially annotated drivers"
}

puts "unannotated drivers with loads: top $unannotated_top, tiles $unannotated_tile"
puts "partially annotated drivers: $partial_drivers"
foreach name $examples {
  puts "  unannotated $name"
}
if {$unannotated_tile > 0} {
  error "$unannotated_tile tile drivers have loads but no parasitics"
}
if {!$ideal_top && ($unannotated_top > 0 || $partial_drivers > 0)} {
  error "$partial_drivers drivers are only partly annotated and $unannotated_top top drivers not at all"
}

progress "annotation checked"

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# OpenSTA passes no rising edge through an ICG whose SE is held at 1,
# which in shift mode leaves every gated register untimed. The gates'
# SE pins are held at 0 ahead of the SDC, and the gate passes the
# clock either way.
set gate_enables [get_pins -quiet -filter "lib_pin_name == SE" \
  -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]]
if {[llength $gate_enables]} {
  set_case_analysis 0 $gate_enables
}

# With ::clock_tree_built set, at_mean_arrival refers the port budgets
# to the propagated clock. Flat, its mean includes the tiles' registers.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The SRAM views are typical only, so a top SDC without their derate
# stops the run.
if {[llength $sram_cells]} {
  set stream [open $::env(FLAT_SDC)]
  set sdc_text [read $stream]
  close $stream
  if {![regexp {set_timing_derate[^\n]*get_lib_cells[^\n]*fakeram} $sdc_text]} {
    error "$::env(FLAT_SDC) has no derate for the typical-only SRAM views"
  }
}

set unclocked 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unclocked
  }
}
if {$unclocked > 0} {
  error "$unclocked registers get no clock edge in $mode mode"
}

progress "constraints read"

# ------------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------------

if {$corner eq "SS"} {
  set check setup
  set delay max
} else {
  set check hold
  set delay min
}
set key ${mode}_${check}

set wns [worst_slack -$delay]
set tns [total_negative_slack -$delay]
set violations [sta::endpoint_violation_count $delay]

set lines {}
lappend lines [list ${key}_corner $corner]
lappend lines [list ${key}_tile_copies [llength $tiles]]
lappend lines [list ${key}_srams [llength $sram_cells]]
lappend lines [list ${key}_registers [llength [all_registers -cells -edge_triggered]]]
lappend lines [list ${key}_unclocked_registers $unclocked]
lappend lines [list ${key}_wns_ps [format %.1f $wns]]
lappend lines [list ${key}_tns_ps [format %.1f $tns]]
lappend lines [list ${key}_violating_endpoints $violations]
lappend lines [list ${key}_unannotated_top_drivers $unannotated_top]
lappend lines [list ${key}_partial_drivers $partial_drivers]

progress "slack found"

# ------------------------------------------------------------------
# Paths by side of the tile boundary
# ------------------------------------------------------------------

# A path end lives only until the next search, so each is turned into
# a record {slack side text} at once.
proc path_records {path_ends} {
  set records {}
  foreach path_end $path_ends {
    # The clock network ahead of the startpoint always starts at the
    # top, so only the data part of the path is looked at.
    set start [get_property $path_end startpoint]
    set pins [lreverse [[$path_end path] pins]]
    set first [lsearch -exact $pins $start]
    if {$first < 0} {
      error "startpoint [get_full_name $start] is not on its own path"
    }
    set owners {}
    foreach pin [lrange $pins $first end] {
      set side [owner [get_full_name $pin]]
      if {$side ni $owners} {
        lappend owners $side
      }
    }
    if {[llength $owners] > 1} {
      set side crossing
    } elseif {$owners eq "top"} {
      set side top
    } else {
      set side inside_tile
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    set text [format "%.1f %s -> %s" $slack \
      [get_full_name $start] [get_full_name [get_property $path_end endpoint]]]
    lappend records [list $slack $side $text]
  }
  return [lsort -real -index 0 $records]
}

set paths_report [open ${section}.paths w]
puts $paths_report "$design $mode $corner $check"

set worst [path_records [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]]
if {[llength $worst]} {
  lappend lines [list ${key}_worst_path [lindex $worst 0 2]]
}
puts $paths_report "\nworst endpoints"
foreach record $worst {
  puts $paths_report "  [lindex $record 2] ([lindex $record 1])"
}

if {[llength $tiles]} {
  # Registers and SRAMs on either side, ports with the top.
  set tile_cells {}
  set top_cells  {}
  foreach cell [concat [all_registers -cells] $sram_cells] {
    if {[owner [get_full_name $cell]] eq "top"} {
      lappend top_cells $cell
    } else {
      lappend tile_cells $cell
    }
  }
  set top_starts [concat $top_cells [all_inputs -no_clocks]]
  set top_ends   [concat $top_cells [all_outputs]]

  set tile_outputs [get_pins -filter "direction == output" [lmap tile $tiles {string cat $tile /*}]]

  set groups [dict create]
  dict set groups top_to_tile [path_records [find_timing_paths -path_delay $delay \
    -from $top_starts -to $tile_cells -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]]
  dict set groups tile_to_top [path_records [find_timing_paths -path_delay $delay \
    -from $tile_cells -to $top_ends -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]]
  dict set groups tile_via_top [path_records [find_timing_paths -path_delay $delay \
    -from $tile_cells -through $tile_outputs -to $tile_cells -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]]

  # Paths that stay inside a tile are picked from the worst paths
  # between tile registers. Should all of those leave their tile, the
  # inside paths are only known to have more slack than the last one.
  set between [path_records [find_timing_paths -path_delay $delay \
    -from $tile_cells -to $tile_cells -group_path_count 200 -endpoint_path_count 2 -sort_by_slack]]
  dict set groups inside_tile [lsearch -all -inline -index 1 $between inside_tile]

  dict for {name records} $groups {
    puts $paths_report "\n$name"
    if {[llength $records]} {
      lappend lines [list ${key}_${name}_ps [format %.1f [lindex $records 0 0]]]
      lappend lines [list ${key}_${name}_path [lindex $records 0 2]]
    } elseif {$name eq "inside_tile" && [llength $between]} {
      lappend lines [list ${key}_${name}_ps [format ">%.1f" [lindex $between end 0]]]
    } else {
      lappend lines [list ${key}_${name}_ps none]
    }
    foreach record [lrange $records 0 9] {
      puts $paths_report "  [lindex $record 2]"
    }
  }
}
close $paths_report

report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> ${section}.paths

progress "paths found"

# ------------------------------------------------------------------
# Section
# ------------------------------------------------------------------

set stream [open $section.tmp w]
foreach line $lines {
  puts $stream [format "%-40s %s" {*}$line]
}
puts $stream [format "%-40s %s" ${key}_complete 1]
close $stream
file rename -force $section.tmp $section
