# ------------------------------------------------------------------
# clock_report.tcl    Top constraints and reports after the tree
# ------------------------------------------------------------------

set build_dir  [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/rtm_top"}]
set report_dir $build_dir/reports
set flow_sdc   constraints/rtm_top.func.sdc
file mkdir $report_dir

# Clock latency inside the routed tile, from its pin to the mean of
# its registers, timed with the view constraints (no port driver).
# The tile's own reports read 238 and 139, which include the BUFx4
# that its SDC puts on the clock port.
set tile_latency {ss 215 ff 131}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# With ::clock_tree_built set, at_mean_arrival in the SDC adds a
# reference pin, so the port budgets count from the tree's mean
# arrival. Read it again whenever the tree or its parasitics change.
proc read_top_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::flow_sdc
  set_propagated_clock [all_clocks]

  # Shift paths are repaired at the functional period, as in placement.
  unset_case_analysis [get_ports $::scan_enable]
}

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

# Clock arrival at a pin in ps, {ss value ff value}, midway between
# early and late as the SDC's helper measures the registers. The
# helper reads arrivals as they stand, so timing is updated first.
proc pin_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set result {}
  foreach corner {ss ff} {
    dict set result $corner [sta::time_sta_ui [dict get $times clk $corner]]
  }
  return $result
}

# Register latencies of clk in ps: {register {ss value ff value}},
# with the means at both corners under the key "mean".
proc register_latencies {} {
  lassign [::clock_arrival::measure clk] name pins means
  set result {}
  dict for {pin corners} $pins {
    dict set result [get_full_name [$pin instance]] [dict create \
      ss [sta::time_sta_ui [dict get $corners ss]] \
      ff [sta::time_sta_ui [dict get $corners ff]]]
  }
  dict set result mean [dict create \
    ss [sta::time_sta_ui [dict get $means ss]] \
    ff [sta::time_sta_ui [dict get $means ff]]]
  return $result
}

# The timer's names carry no escapes.
proc sta_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Mean latency of the registers nearest to a point, in both corners.
proc neighbour_mean {latencies x y count} {
  set ranked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [sta_name $inst]
    if {![dict exists $latencies $name]} continue
    lassign [$inst getLocation] ix iy
    lappend ranked [list [expr {abs($ix - $x) + abs($iy - $y)}] $name]
  }
  set nearest [lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]]
  set result {}
  foreach corner {ss ff} {
    set sum 0.0
    foreach entry $nearest {
      set sum [expr {$sum + [dict get $latencies [lindex $entry 1] $corner]}]
    }
    dict set result $corner [expr {$sum / [llength $nearest]}]
  }
  return $result
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# PREFIX_clock.txt holds slack at both corners, the register latencies,
# and each tile's and SRAM's clock arrival against its reference.
proc write_clock_reports {prefix} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set stream [open ${prefix}_clock.txt w]

  # The resizer names hold buffers holdN within the load's module.
  set cells 0
  set area 0.0
  set hold_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
      incr hold_buffers
    }
  }
  puts $stream [format "    cells          %8d" $cells]
  puts $stream [format "    area_um2       %8.1f" $area]
  puts $stream [format "    hold_buffers   %8d" $hold_buffers]
  foreach corner {ss ff} {
    puts $stream [format "%-3s setup_wns_ps   %8.1f" $corner [worst_slack -max -corner $corner]]
    puts $stream [format "%-3s setup_tns_ps   %8.1f" $corner [total_negative_slack -max -corner $corner]]
    puts $stream [format "%-3s hold_wns_ps    %8.1f" $corner [worst_slack -min -corner $corner]]
    puts $stream [format "%-3s hold_tns_ps    %8.1f" $corner [total_negative_slack -min -corner $corner]]
  }

  set latencies [register_latencies]
  foreach corner {ss ff} {
    set arrivals {}
    dict for {name corners} $latencies {
      if {$name ne "mean"} {
        lappend arrivals [dict get $corners $corner]
      }
    }
    set arrivals [lsort -real $arrivals]
    set count [llength $arrivals]
    puts $stream [format "%-3s latency_min    %8.1f" $corner [lindex $arrivals 0]]
    puts $stream [format "%-3s latency_p5     %8.1f" $corner [lindex $arrivals [expr {$count / 20}]]]
    puts $stream [format "%-3s latency_mean   %8.1f" $corner [dict get $latencies mean $corner]]
    puts $stream [format "%-3s latency_p95    %8.1f" $corner [lindex $arrivals [expr {$count * 19 / 20}]]]
    puts $stream [format "%-3s latency_max    %8.1f" $corner [lindex $arrivals end]]
    puts $stream [format "%-3s skew_ps        %8.1f" $corner [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }

  # A tile is on time when it leads the register mean by its own
  # latency, so that its registers and the top's see the same edge.
  puts $stream ""
  puts $stream [format "%-12s %8s %8s %8s %8s" tile ss_ps ff_ps ss_skew ff_skew]
  foreach inst [instances_of rtm_tile] {
    set arrival [pin_arrival [sta_name $inst]/clk]
    set skews {}
    foreach corner {ss ff} {
      lappend skews [expr {[dict get $arrival $corner] + [dict get $::tile_latency $corner] - [dict get $latencies mean $corner]}]
    }
    puts $stream [format "%-12s %8.1f %8.1f %8.1f %8.1f" [$inst getName] \
      [dict get $arrival ss] [dict get $arrival ff] {*}$skews]
  }

  # Each SRAM against the 32 registers nearest its clock pin.
  puts $stream ""
  puts $stream [format "%-50s %8s %8s %8s %8s" sram ss_ps ff_ps ss_skew ff_skew]
  set spread {}
  foreach inst [concat [instances_of fakeram7_256x256] [instances_of fakeram_256x128]] {
    set pin_name [sta_name $inst]/clk
    set arrival [pin_arrival $pin_name]
    lassign [pin_location [$inst findITerm clk]] x y
    set reference [neighbour_mean $latencies $x $y 32]
    set skews {}
    foreach corner {ss ff} {
      set skew [expr {[dict get $arrival $corner] - [dict get $reference $corner]}]
      lappend skews $skew
      dict lappend spread $corner $skew
    }
    puts $stream [format "%-50s %8.1f %8.1f %8.1f %8.1f" [sta_name $inst] \
      [dict get $arrival ss] [dict get $arrival ff] {*}$skews]
  }
  foreach corner {ss ff} {
    set values [lsort -real [dict get $spread $corner]]
    puts $stream [format "sram_skew_%s    min %6.1f  max %6.1f" $corner [lindex $values 0] [lindex $values end]]
  }
  close $stream

  report_clock_skew -setup -corner ss > ${prefix}_skew.txt
  report_clock_skew -hold -corner ff >> ${prefix}_skew.txt
  report_checks -path_delay min -corner ff -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > ${prefix}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
}

# One line of slack figures for the log and PREFIX_steps.txt, with
# the minutes since the stage began.
proc report_step {prefix label} {
  set line [format "%-22s %6.1f min  ss_wns %8.1f  ss_tns %11.1f  ff_hold_wns %7.1f  ff_hold_tns %10.1f" \
    $label [expr {([clock seconds] - $::stage_start) / 60.0}] \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
    [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
  puts "step: $line"
  set stream [open ${prefix}_steps.txt a]
  puts $stream $line
  close $stream
}
