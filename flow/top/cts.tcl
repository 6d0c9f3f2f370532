# ------------------------------------------------------------------
# cts.tcl    Top clock tree, tile and SRAM arrivals, repair
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/reports.tcl
source flow/top/settings.tcl
source flow/top/clock_report.tcl
source flow/common/ports.tcl
read_top_timing

set stage_start [clock seconds]
set prefix $report_dir/4_cts
file delete ${prefix}_steps.txt

read_db $build_dir/3_place.odb
set_platform_dont_use
read_sdc $flow_sdc
set_top_rc
unset_case_analysis [get_ports $scan_enable]

set min_routing_layer M2
set max_routing_layer M7
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------

# The tree builder puts every sink without a register, the tiles and
# the clock gates alike, on one macro tree. Tiles and SRAMs are taken
# off before it runs and hung on the finished tree at their own
# arrival. Each SRAM has its own clock gate, whose clock pin stands
# for the SRAM's.
set tile_pins {}
foreach tile [instances_of rtm_tile] {
  lappend tile_pins [$tile findITerm clk]
}

set sram_gates {}
foreach sram [concat [instances_of fakeram7_256x256] [instances_of fakeram_256x128]] {
  foreach iterm [[[$sram findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set sram_gates [$iterm getInst] $sram
    }
  }
}

# An ICGx1 took about 200 ps at SS to drive the SRAM's 25 fF clock
# pin, so each SRAM gate becomes an ICGx4.
dict for {gate sram} $sram_gates {
  replace_cell [get_cells [sta_name $gate]] ICGx4_ASAP7_75t_R
}

foreach iterm [concat $tile_pins [lmap gate [dict keys $sram_gates] { $gate findITerm CLK }]] {
  $iterm disconnect
}
puts "detached [llength $tile_pins] tile pins and [dict size $sram_gates] SRAM gates"

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Repair after the tree has stopped with ODB-0445 on the tree's
# non-default rules, so the tree is built without them.
repair_clock_inverters

# On clock tree 8 the two window gates of the feeders each drove
# 2,193 registers over the whole die (925 um of width plus height),
# and nine other gates 180 to 2,248 registers over 400 um or more.
# Below such a gate the tree builder made a subtree eleven buffers
# deep (470 ps at SS on route 4), and the south feeder's registers
# were clocked about 1,200 ps after the clock input, against a mean
# of 864 ps. Each gate whose registers span 300 um or more is
# therefore cloned by region: its registers are split into parts of
# under 250 um, and each part gets its own copy of the gate, with the
# same enable and test enable, at the middle of its registers. The
# copies are the same function, so the netlist stays equivalent.
proc sink_box {net} {
  set box {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [pin_location $iterm] x y
    if {![llength $box]} {
      set box [list $x $y $x $y]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  return $box
}

proc box_span {box} {
  lassign $box x0 y0 x1 y1
  return [ord::dbu_to_microns [expr {($x1 - $x0) + ($y1 - $y0)}]]
}

proc place_at_middle {inst pins} {
  if {![llength $pins]} return
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [pin_location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $inst setPlacementStatus PLACED
}

set clone_span    300.0
set clone_part    250.0
set clone_minimum 32

# The registers are halved at the median of the longer side of their
# box until each part spans under 250 um or holds under 64 registers.
proc split_pins {pins} {
  global clone_part clone_minimum
  set box {}
  foreach iterm $pins {
    lassign [pin_location $iterm] x y
    if {![llength $box]} {
      set box [list $x $y $x $y]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  if {[box_span $box] < $clone_part || [llength $pins] < 2 * $clone_minimum} {
    return [list $pins]
  }
  lassign $box x0 y0 x1 y1
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set keyed [lmap iterm $pins { list [lindex [pin_location $iterm] $axis] $iterm }]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]]] [split_pins [lrange $sorted $half end]]]
}

proc clone_gate {gate} {
  set block [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$output getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  set parts [split_pins $sinks]
  set index 0
  foreach pins $parts {
    if {$index == 0} {
      place_at_middle $gate $pins
      incr index
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_r$index]
    foreach iterm [$gate getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name eq "GCLK" || [$iterm getNet] eq "NULL"} continue
      [$clone findITerm $name] connect [$iterm getNet]
    }
    set net [odb::dbNet_create $block [$output getName]_r$index]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    place_at_middle $clone $pins
    incr index
  }
  return [expr {$index - 1}]
}

set stream [open ${prefix}_gates.txt w]
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  set span [box_span [sink_box $output]]
  set registers [expr {[llength [$output getITerms]] - 1}]
  if {$span >= $clone_span} {
    set copies [clone_gate $inst]
    puts $stream [format "%-60s registers %5d  span %6.1f um  copies %d" [$inst getName] $registers $span $copies]
  } else {
    place_at_middle $inst [lmap pin [$output getITerms] { if {[$pin isOutputSignal]} continue; set pin }]
  }
}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || ![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  puts $stream [format "after %-54s registers %5d  span %6.1f um" [$inst getName] \
    [expr {[llength [$output getITerms]] - 1}] [box_span [sink_box $output]]]
}
close $stream

# The gates land on other cells and on SRAMs. They are legalised
# before the tree is built, or the placement after the tree moves them
# by up to 50 um.
detailed_placement

# At the default unbalance ratio of 0.6 the H-tree gave a few leaves to
# a branch across the die, reached over 400 um of repeaters. At 1.0
# each branch takes the sinks nearest to it. Level balancing evens the
# depth of the subtrees below the clock gates: in a copy of the flow on
# placement 12 it left setup at -152.2 ps and hold at -126.1 ps after
# repair, where clock tree 3 without it, on placement 11, had -213.6
# and -149.9 ps. The two placements differ, so the gain is not all
# the option's.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -balance_levels \
  -clustering_unbalance_ratio 1.0 \
  -repair_clock_nets \
  -apply_ndr none

# The estimate leaves ideal clock nets without wires.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
read_top_constraints
report_step $prefix tree

# ------------------------------------------------------------------
# Tiles and SRAMs on the tree
# ------------------------------------------------------------------

# A BUFx2 adds about 20 ps at SS ahead of a clock pin.
set delay_cell  BUFx2_ASAP7_75t_L
set delay_step  20.0
set feed_cell   BUFx12f_ASAP7_75t_L

proc pin_name {iterm} {
  return [sta_name [$iterm getInst]]/[[$iterm getMTerm] getName]
}

proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# Delay cells ahead of a pin, nearest first. The resizer names them
# within the pin's module, with a number appended.
proc delay_chain {iterm} {
  set chain {}
  set driver [driver_of $iterm]
  while {$driver ne "" && [regexp {(^|/)clock_delay} [$driver getName]]} {
    lappend chain $driver
    set driver [driver_of [$driver findITerm A]]
  }
  return $chain
}

# Every pin on a buffered net of clk ahead of the clock gates, with
# its place and arrival. Only these may feed a tile or an SRAM gate,
# and the feeds and delay cells of others are left out.
proc clock_taps {} {
  sta::worst_slack_cmd max
  set taps {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {(^|/)clock_(feed|delay)} [$inst getName]]} continue
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
      set times [::clock_arrival::at_vertex [lindex [[get_pins [pin_name $iterm]] vertices] 0] rise]
      if {![dict exists $times clk ss]} continue
      lassign [pin_location $iterm] x y
      lappend taps [list $net $x $y [sta::time_sta_ui [dict get $times clk ss]]]
    }
  }
  return $taps
}

# Each tile and SRAM gate has its own feed buffer, which sits at a tap
# of the tree and drives the wire to the pin. Long feeds get repeaters
# every 150 um. The tap is the latest whose arrival, with the buffers
# and wire, stays at or below the aim, taken from the nearest taps
# first; the search widens until a tap comes within 30 ps of the aim,
# or keeps the best found. Each 150 um stage is taken at 25 ps for its
# buffer, 0.15 ps a micron and 1.2e-3 ps a square micron for its wire,
# from M5's resistance and capacitance. Where no tap is early enough,
# the earliest one is used.
#
# In clock tree 4 the search stopped at the nearest taps, and tiles 2
# and 3 took 18 and 16 delay cells. A delay cell's delay at FF is
# 0.57 of its delay at SS, where the tree's buffers keep 0.65 and its
# wires all, so those tiles came 80 ps early at FF while right at SS.
# A later tap further off gives the same delay with more wire.
proc feed_estimate {arrival distance} {
  set stages [expr {max(1, int(ceil($distance / 150.0)))}]
  set length [expr {$distance / $stages}]
  return [expr {$arrival + $stages * (25.0 + 0.15 * $length + 1.2e-3 * $length * $length)}]
}

# Nets below a buffer's input pin, through buffers: a feed of that
# buffer must not start there, or the clock would loop.
proc nets_below {anchor} {
  set below [dict create]
  set inst [$anchor getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return $below
  }
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $below $net]} continue
    dict set below $net 1
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$other getMaster] getName]]} {
        lappend nets [[$other findITerm Y] getNet]
      }
    }
  }
  return $below
}

proc place_feed {feed anchor aim taps} {
  lassign [pin_location $anchor] x y
  set below [nets_below $anchor]
  set best ""
  set earliest ""
  foreach reach {40 80 160 320 640} {
    foreach tap $taps {
      lassign $tap net tap_x tap_y arrival
      if {[dict exists $below $net]} continue
      set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
      if {$distance > $reach} continue
      set estimate [feed_estimate $arrival $distance]
      if {$earliest eq "" || $estimate < [lindex $earliest 1]} {
        set earliest [list $net $estimate $tap_x $tap_y]
      }
      if {$estimate > $aim} continue
      if {$best eq "" || $estimate > [lindex $best 1]} {
        set best [list $net $estimate $tap_x $tap_y]
      }
    }
    if {$best ne "" && [lindex $best 1] >= $aim - 30.0} break
  }
  if {$best eq ""} {
    puts "feed of [pin_name $anchor]: no tap reaches $aim ps"
    set best $earliest
  }
  lassign $best net estimate tap_x tap_y
  set input [$feed findITerm A]
  $input disconnect
  $input connect $net
  $feed setLocation $tap_x $tap_y
  $feed setPlacementStatus PLACED
}

proc make_feed {iterm index} {
  set block [ord::get_db_block]
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster $::feed_cell] clock_feed_$index]
  set net [odb::dbNet_create $block clock_feed_net_$index]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$feed findITerm Y] connect $net
  return $feed
}

# Leaf buffers of clk ahead of the clock gates, or below the net
# START, each with the clock pins of the registers it drives.
proc tree_leaves {{start ""}} {
  set leaves {}
  if {$start eq ""} {
    set start [[[ord::get_db_block] findBTerm clk] getNet]
  }
  set nets [list $start]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend registers $iterm
      }
    }
    set driver [driver_of [lindex [$net getITerms] 0]]
    if {[llength $registers] && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      lappend leaves $driver $registers
    }
  }
  return $leaves
}

# Targets at SS: a tile leads the register mean by its own latency,
# and an SRAM leads the 32 registers nearest its clock pin. The lead
# goes to the read path into the role registers, the longest from an
# SRAM, and it eases the SRAM pins' hold. With ideal clocks on
# placement 11 the read path missed by 81.6 ps, while the plane SRAMs'
# inputs had 286 ps of setup to spare or more, and the strip SRAMs'
# address and enable only 28 and 10 ps. Plane SRAMs therefore lead by
# 120 ps and strip SRAMs not at all.
set sram_lead [dict create fakeram7_256x256 120.0 fakeram_256x128 0.0]
set latencies [register_latencies]
set mean_ss [dict get $latencies mean ss]
set hangs {}
foreach iterm $tile_pins {
  dict set hangs $iterm [dict create anchor $iterm target [expr {$mean_ss - [dict get $tile_latency ss]}] offset 0.0]
}
dict for {gate sram} $sram_gates {
  set clock_pin [$sram findITerm clk]
  lassign [pin_location $clock_pin] x y
  dict set hangs $clock_pin [dict create anchor [$gate findITerm CLK] \
    target [expr {[dict get [neighbour_mean $latencies $x $y 32] ss] - [dict get $sram_lead [[$sram getMaster] getName]]}] offset 80.0]
}

# The register tree reached a few leaves over 400 um of repeaters,
# and their registers came up to 200 ps after the mean. A leaf more
# than 40 ps off the mean is fed like a tile, with its first register
# as the measured pin.
foreach {leaf registers} [tree_leaves] {
  set values {}
  foreach iterm $registers {
    set name [sta_name [$iterm getInst]]
    if {[dict exists $latencies $name]} {
      lappend values [dict get $latencies $name ss]
    }
  }
  if {![llength $values]} continue
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  if {abs($mean - $mean_ss) > 40.0} {
    set anchor [$leaf findITerm A]
    set delay [expr {$mean - [dict get [pin_arrival [pin_name $anchor]] ss]}]
    dict set hangs [lindex $registers 0] [dict create anchor $anchor target $mean_ss offset $delay]
  }
}

# Each pin is first fed 20 ps early of its target, less the delay
# behind its anchor: 80 ps for an SRAM's gate and its wire, and the
# measured delay below a leaf.
set taps [clock_taps]
set index 0
dict for {clock_pin hang} $hangs {
  set feed [make_feed [dict get $hang anchor] $index]
  dict set hangs $clock_pin feed $feed
  place_feed $feed [dict get $hang anchor] [expr {[dict get $hang target] - [dict get $hang offset] - 20.0}] $taps
  incr index
}
estimate_parasitics -placement
repair_clock_nets -max_wire_length 150
detailed_placement
estimate_parasitics -placement

# Then an early pin gets delay cells, and a late one loses some, or
# has its feed moved to an earlier tap. Arrivals are all read before
# anything changes, and cells move before any pin is reconnected: the
# parasitics estimate stops with EST-0104 once a net has changed
# outside the resizer.
set stream [open ${prefix}_macros.txt w]
for {set round 0} {$round < 5} {incr round} {
  set taps [clock_taps]
  set moves {}
  dict for {clock_pin hang} $hangs {
    set target  [dict get $hang target]
    set arrival [dict get [pin_arrival [pin_name $clock_pin]] ss]
    set feed    [dict get [pin_arrival [sta_name [dict get $hang feed]]/A] ss]
    set chain   [delay_chain [dict get $hang anchor]]
    puts $stream [format "round %d  %-50s target %6.1f  arrival %6.1f  delay cells %d" \
      $round [pin_name $clock_pin] $target $arrival [llength $chain]]
    if {abs($arrival - $target) > 10.0} {
      lappend moves $clock_pin [expr {$arrival - $target}] $feed $chain
    }
  }
  if {![llength $moves]} break

  foreach {clock_pin error feed chain} $moves {
    set count [expr {max(1, int(round(abs($error) / $delay_step)))}]
    set anchor [dict get $hangs $clock_pin anchor]
    if {$error < 0} {
      for {set cell 0} {$cell < $count} {incr cell} {
        lassign [pin_location $anchor] x y
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [pin_name $anchor]] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clock_delay -net_name clock_delay_net
      }
    } elseif {[llength $chain]} {
      remove_buffers {*}[lmap cell [lrange $chain 0 [expr {$count - 1}]] { sta_name $cell }]
    }
  }
  foreach {clock_pin error feed chain} $moves {
    if {$error > 0 && ![llength $chain]} {
      place_feed [dict get $hangs $clock_pin feed] [dict get $hangs $clock_pin anchor] [expr {$feed - $error - 10.0}] $taps
    }
  }
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length 150
  detailed_placement
  estimate_parasitics -placement
}
close $stream

read_top_constraints
report_step $prefix macros

# ------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------

# The port budgets count from registers whose clocks arrive near the
# mean of the port registers. On clock tree 8 they spread from -55 to
# +52 ps around that mean at SS, against 45 ps allowed. The wave
# queue's head (256 registers) came 30 ps late behind its clock gate,
# and single registers on a few leaves up to 52 ps late.
#
# A group of registers behind one clock gate, or one leaf buffer where
# no gate is ahead, that arrives on average more than 15 ps early gets
# delay cells at its clock input; a late one gets a feed from an
# earlier tap, as the tiles do. A single register still more than
# 30 ps off is then moved: an early one gets delay cells at its clock
# pin, and a late one moves to an earlier leaf net behind the same
# gate, within 100 um.
#
# The port registers are those of flow/common/ports.tcl, and only those
# of clk count; the ring's few port registers sit together.
proc port_clock_pins {} {
  set registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      dict set registers [$inst getName] $inst
    }
  }
  set pins {}
  foreach name [dict keys [port_registers $registers {clk ring_clk}]] {
    set iterm [[dict get $registers $name] findITerm CLK]
    set clocks [get_property [get_pins [pin_name $iterm]] clocks]
    if {[llength $clocks] == 1 && [get_full_name $clocks] eq "clk"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The clock gate ahead of a register, through the tree's buffers, or
# else the leaf buffer that drives it: the pin that takes the delay.
# Feeds and delay cells of earlier rounds count as tree buffers.
proc clock_anchor {clock_pin} {
  set driver [driver_of $clock_pin]
  if {$driver eq ""} {
    return ""
  }
  set leaf $driver
  while {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver findITerm CLK]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} break
    set driver [driver_of [$driver findITerm A]]
  }
  return [$leaf findITerm A]
}

# Leaf nets below an anchor, each with its buffer and that buffer's
# output arrival at SS. Below a gate the walk starts at its output,
# below a leaf buffer at the net that feeds it.
proc leaf_nets {anchor} {
  set inst [$anchor getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set start [[$inst findITerm GCLK] getNet]
  } else {
    set start [$anchor getNet]
  }
  set leaves {}
  foreach {driver registers} [tree_leaves $start] {
    set arrival [dict get [pin_arrival [sta_name $driver]/Y] ss]
    lappend leaves [list [[$driver findITerm Y] getNet] $driver $arrival [llength $registers]]
  }
  return $leaves
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc insert_delay {iterm count} {
  for {set cell 0} {$cell < $count} {incr cell} {
    lassign [pin_location $iterm] x y
    insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins [pin_name $iterm]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_delay -net_name clock_delay_net
  }
}

set port_pins [port_clock_pins]
puts "port registers on clk: [llength $port_pins]"
if {![llength $port_pins]} {
  error "no register of clk connects to a port"
}
set port_feeds [dict create]
set feed_index 0
set stream [open ${prefix}_ports.txt w]
for {set round 0} {$round < 5} {incr round} {
  set groups [dict create]
  set arrivals [dict create]
  set fast {}
  foreach clock_pin $port_pins {
    set times [pin_arrival [pin_name $clock_pin]]
    dict set arrivals $clock_pin [dict get $times ss]
    lappend fast [dict get $times ff]
    dict lappend groups [clock_anchor $clock_pin] $clock_pin
  }
  set port_mean [mean_of [dict values $arrivals]]
  set sorted [lsort -real [dict values $arrivals]]
  set fast_mean [mean_of $fast]
  set fast [lsort -real $fast]
  puts $stream [format "round %d  port registers %d  SS mean %.1f  earliest %+.1f  latest %+.1f  FF mean %.1f  earliest %+.1f  latest %+.1f" \
    $round [llength $sorted] $port_mean [expr {[lindex $sorted 0] - $port_mean}] \
    [expr {[lindex $sorted end] - $port_mean}] $fast_mean \
    [expr {[lindex $fast 0] - $fast_mean}] [expr {[lindex $fast end] - $fast_mean}]]

  # Single registers count only where their group stays put.
  set early_groups {}
  set late_groups {}
  set early_pins {}
  set late_pins {}
  dict for {anchor pins} $groups {
    if {$anchor eq ""} continue
    set offset [expr {[mean_of [lmap pin $pins { dict get $arrivals $pin }]] - $port_mean}]
    puts $stream [format "round %d  %-60s registers %4d  mean %+6.1f" \
      $round [pin_name $anchor] [llength $pins] $offset]
    if {$offset < -15.0} {
      lappend early_groups $anchor [expr {max(1, int(round(-$offset / $delay_step)))}]
    } elseif {$offset > 15.0} {
      set feed_arrival [dict get [pin_arrival [pin_name $anchor]] ss]
      lappend late_groups $anchor [expr {$feed_arrival - $offset}]
    }
  }
  set moved [dict create]
  foreach {anchor value} [concat $early_groups $late_groups] {
    dict set moved $anchor 1
  }
  dict for {clock_pin arrival} $arrivals {
    if {[dict exists $moved [clock_anchor $clock_pin]]} continue
    set offset [expr {$arrival - $port_mean}]
    if {$offset < -30.0} {
      lappend early_pins $clock_pin [expr {max(1, int(round((-$offset - 10.0) / $delay_step)))}]
    } elseif {$offset > 30.0} {
      lappend late_pins $clock_pin $offset
    }
  }
  if {![llength $early_groups] && ![llength $late_groups] && ![llength $early_pins] && ![llength $late_pins]} break

  # A late register's new net: the one whose estimated arrival comes
  # nearest the mean, among leaf nets under 32 registers. Everything is
  # read before the first change.
  set taps [clock_taps]
  set moves {}
  foreach {clock_pin offset} $late_pins {
    lassign [pin_location $clock_pin] x y
    set best ""
    foreach leaf [leaf_nets [clock_anchor $clock_pin]] {
      lassign $leaf net driver arrival registers
      if {$net eq [$clock_pin getNet] || $registers >= 32} continue
      lassign [pin_location [$driver findITerm Y]] driver_x driver_y
      set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      if {$distance > 100.0} continue
      set estimate [expr {$arrival + 0.15 * $distance + 1.2e-3 * $distance * $distance}]
      set error [expr {abs($estimate - $port_mean)}]
      if {$error < 20.0 && ($best eq "" || $error < [lindex $best 1])} {
        set best [list $net $error]
      }
    }
    if {$best eq ""} {
      puts $stream [format "round %d  %-60s %+6.1f  no earlier leaf" $round [pin_name $clock_pin] $offset]
      continue
    }
    puts $stream [format "round %d  %-60s %+6.1f  moved to %s" $round [pin_name $clock_pin] $offset [[lindex $best 0] getName]]
    lappend moves $clock_pin [lindex $best 0]
  }

  foreach {anchor count} $early_groups {
    insert_delay $anchor $count
  }
  foreach {clock_pin count} $early_pins {
    puts $stream [format "round %d  %-60s %+6.1f  delay cells %d" $round [pin_name $clock_pin] \
      [expr {[dict get $arrivals $clock_pin] - $port_mean}] $count]
    insert_delay $clock_pin $count
  }
  foreach {anchor aim} $late_groups {
    if {![dict exists $port_feeds $anchor]} {
      dict set port_feeds $anchor [make_feed $anchor port_$feed_index]
      incr feed_index
    }
    place_feed [dict get $port_feeds $anchor] $anchor $aim $taps
  }
  foreach {clock_pin net} $moves {
    $clock_pin disconnect
    $clock_pin connect $net
  }
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length 150
  detailed_placement
  estimate_parasitics -placement
}

set arrivals {}
set fast {}
foreach clock_pin $port_pins {
  set times [pin_arrival [pin_name $clock_pin]]
  lappend arrivals [dict get $times ss]
  lappend fast [dict get $times ff]
}
set port_mean [mean_of $arrivals]
set fast_mean [mean_of $fast]
set arrivals [lsort -real $arrivals]
set fast [lsort -real $fast]
puts $stream [format "final    port registers %d  SS mean %.1f  earliest %+.1f  latest %+.1f  FF mean %.1f  earliest %+.1f  latest %+.1f" \
  [llength $arrivals] $port_mean [expr {[lindex $arrivals 0] - $port_mean}] \
  [expr {[lindex $arrivals end] - $port_mean}] $fast_mean \
  [expr {[lindex $fast 0] - $fast_mean}] [expr {[lindex $fast end] - $fast_mean}]]
close $stream

read_top_constraints
report_step $prefix ports
write_clock_reports ${prefix}_tree

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Setup repair swapped the tree's buffers to SLVT, which moved SRAMs
# up to 85 ps off their registers. The buffers and inverters of each
# clock network are left alone from here on. The clock gates stay
# free, since repair_design stops with RSZ-3006 at a dont_touch gate
# whose enable it would buffer.
proc clock_network {} {
  set cells {}
  foreach port {clk ring_clk} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} continue
        if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
          lappend cells [sta_name $inst]
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $cells
}

set_dont_touch [get_cells [clock_network]]

# The same wire and slew limits as in placement. On the parasitics of
# global route 3, which has no repair of its own, 1,437 pins broke a
# slew or capacitance limit; the margins leave room for the detours.
#
# Wires cut at 100 um instead took 11,564 buffers, and global route 7
# then overflowed by 5,969 against 454, with setup TNS at -540,914 ps.
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin 20
report_step $prefix repair_design

# Thousands of endpoints fail by RTL depth, so setup repair works on
# the worst endpoints only, and for a bounded number of moves.
repair_timing -setup -repair_tns 0 -max_iterations 300
report_step $prefix repair_setup

# Hold is repaired to 5 ps here and to 10 after global route, as in
# the tile.
#
# The port budgets count from one reference register, whose clock path
# gets no pessimism removal against the capturing register's: the 5%
# derates on about 500 ps of latency at FF cost some 50 ps of hold on
# every input. With BUFx2 the resizer put up to eight cells on each
# stream input (clock tree 4: 23,886 hold buffers, 13,449 of them
# within 100 um of the west edge, where global route overflowed most).
# The kit's delay cells HB1xp67 to HB4xp67 are barred with the other
# fractional cells; freed for this repair alone, the resizer picks
# HB4xp67_ASAP7_75t_R, which gives about 2.3 times the delay of a BUFx2
# at FF. They are barred again after it, so no later repair inserts or
# sizes them.
set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
report_step $prefix repair_hold

# Hold buffers on the input ports and the shift paths raised setup TNS
# by about 7,600 ps on clock tree 12. A second, bounded setup repair
# after them took WNS from -78.1 to -58.4 ps and TNS from -49,813 to
# -24,603 ps, mostly by threshold swaps, for 1,809 ps of hold TNS at FF.
repair_timing -setup -repair_tns 0 -max_iterations 300
set_dont_use $hold_cells
report_step $prefix repair_setup_after_hold

detailed_placement
optimize_mirroring
check_placement -verbose

# global_connect passes over dont_touch cells, which left the clock
# network's supply pins open, so the mark comes off first.
unset_dont_touch [get_cells [clock_network]]
global_connect
estimate_parasitics -placement
read_top_constraints
report_step $prefix legalised

write_db $build_dir/4_cts.odb

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

write_stage_reports $prefix
write_clock_reports $prefix
