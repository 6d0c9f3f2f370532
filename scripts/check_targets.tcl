# ------------------------------------------------------------------
# check_targets.tcl    Utilization, SLVT share and port register clocks
# ------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level        $::env(CHECK_LEVEL)
set corner       $::env(CHECK_CORNER)
set results_file $::env(CHECK_RESULTS)
set srams        {fakeram7_256x256 fakeram_256x128}

source [file join [file dirname [info script]] .. flow common ports.tcl]

file delete $results_file

if {$level ni {tile top}} {
  error "level must be tile or top, not '$level'"
}
if {$corner ni {SS FF}} {
  error "corner must be SS or FF, not '$corner'"
}
if {![file exists $::env(CHECK_DB)]} {
  error "database $::env(CHECK_DB) not found"
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set lines   {}
set missed  {}

proc figure {name value} {
  lappend ::lines [list $name $value]
}

proc judge {name value limit pass} {
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  lappend ::lines [list target_$name "$value  ($limit)  $verdict"]
  if {!$pass} {
    lappend ::missed $name
  }
}

# ------------------------------------------------------------------
# Area and Vt mix, SS session only
# ------------------------------------------------------------------

if {$corner eq "SS"} {
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set macro_area 0.0
  set cell_area  0.0
  set tap_area   0.0
  set cells 0
  set slvt  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    # Fill and decap are CORE_SPACER in the kit's LEF.
    set type [$master getType]
    if {$type eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + $area}]
    if {$type eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    error "$::env(CHECK_DB) holds no standard cells"
  }

  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set slvt_share  [expr {100.0 * $slvt / $cells}]

  figure core_area_um2      [format %.1f $core_area]
  figure macro_area_um2     [format %.1f $macro_area]
  figure cell_area_um2      [format %.1f $cell_area]
  figure tap_area_um2       [format %.1f $tap_area]
  figure cells              $cells
  figure slvt_cells         $slvt
  figure utilization_pct    [format %.2f $utilization]
  figure slvt_pct           [format %.2f $slvt_share]

  if {$level eq "tile"} {
    judge utilization_pct [format %.2f $utilization] "62 +/- 1" [expr {abs($utilization - 62.0) <= 1.0}]
  }
  judge slvt_pct [format %.2f $slvt_share] "< 25" [expr {$slvt_share < 25.0}]
}

# ------------------------------------------------------------------
# Timing views, one corner
# ------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111

foreach vt {LVT RVT SLVT} {
  set libs [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]]
  if {![llength $libs]} {
    error "no $vt Liberty for corner $corner"
  }
  # Two SIMPLE RVT FF files hold the same library. The older is read.
  foreach lib $libs {
    if {[string match *SIMPLE_RVT_FF_nldm_250407* $lib]} continue
    read_liberty $lib
  }
}

if {$level eq "top"} {
  foreach sram $srams {
    read_liberty $platform_dir/lib/NLDM/$sram.lib
  }
  set tile_view $::env(CHECK_TILE_VIEWS)/rtm_tile_[string tolower $corner].lib
  if {![file exists $tile_view]} {
    error "tile view $tile_view not found"
  }
  read_liberty $tile_view
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# extract_parasitics fills the database only, so its SPEF is read back.
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $results_file].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  figure parasitics extracted
} else {
  estimate_parasitics -placement
  figure parasitics estimated
}

# Dummy clock loads and open outputs drive nothing and stay bare.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no counts"
}
if {$partial > 0} {
  error "$partial drivers are only partly annotated"
}
set bare 0
foreach line [split $annotation "\n"] {
  if {[string match "Found * partially*" $line]} break
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr bare
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    incr bare
  }
}
figure unannotated_drivers $bare
if {$bare > 0} {
  error "$bare drivers with loads have no parasitics"
}

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# ------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------

# Port registers as flow/common/ports.tcl finds them.
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] $cell
}

set port_registers   {}
set input_registers  {}
set output_registers {}
dict for {name directions} [port_registers $registers $clock_ports] {
  dict set port_registers $name 1
  if {"in" in $directions} {
    dict set input_registers $name 1
  }
  if {"out" in $directions} {
    dict set output_registers $name 1
  }
}

figure port_registers        [dict size $port_registers]
figure port_registers_inputs [dict size $input_registers]
figure port_registers_outputs [dict size $output_registers]
if {![dict size $port_registers]} {
  error "no register connects to a port through buffers or inverters"
}

# ------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------

# Each arrival is taken midway between early and late, as
# at_mean_arrival does for the port budgets.
proc clock_arrivals {cells} {
  set arrivals {}
  foreach cell $cells {
    set pin [get_pins -of_objects [dict get $::registers $cell] -filter "is_clock == 1"]
    if {[llength $pin] != 1} {
      error "$cell has [llength $pin] clock pins"
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "[get_full_name $pin] has no clock arrival"
    }
    dict lappend arrivals [get_full_name $clocks] [expr {($early + $late) / 2.0}]
  }
  return $arrivals
}

set prefix [string tolower $corner]
foreach {set_name cells} [list port [dict keys $port_registers] all [dict keys $registers]] {
  dict for {clock values} [clock_arrivals $cells] {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {[lindex $values end] - [lindex $values 0]}]
    set key ${prefix}_${clock}_${set_name}
    figure ${key}_registers    [llength $values]
    figure ${key}_insertion_min_ps  [format %.1f [lindex $values 0]]
    figure ${key}_insertion_mean_ps [format %.1f $mean]
    figure ${key}_insertion_max_ps  [format %.1f [lindex $values end]]
    figure ${key}_skew_ps           [format %.1f $skew]
    if {$set_name eq "port" && $level eq "tile" && $corner eq "SS" && $clock eq "clk"} {
      judge port_skew_ps [format %.1f $skew] "<= 30" [expr {$skew <= 30.0}]
    }
  }
}

if {$level eq "tile" && $corner eq "SS" && ![string match *target_port_skew_ps* $lines]} {
  error "no port register is clocked by clk, so the skew target was not judged"
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

set stream [open $results_file w]
foreach line $lines {
  puts $stream [format "%-36s %s" {*}$line]
  puts [format "%-36s %s" {*}$line]
}
close $stream

if {[llength $missed]} {
  puts "check_targets: missed [join $missed {, }]"
  exit 1
}
