# ------------------------------------------------------------------
# power_sources.tcl    Bump feed points on the M9 straps
# ------------------------------------------------------------------

# Each rail has a bump every 50 um in x and y, VSS offset by half a
# pitch from VDD. A bump is a 16 um pad, fed where the rail's M9
# straps cross it, at the pad's centre line.
set odb_path    [expr {[info exists ::env(POWER_ODB)] ? $::env(POWER_ODB) : "build/rtm_top/6_final.odb"}]
set config_path [expr {[info exists ::env(POWER_CONFIG)] ? $::env(POWER_CONFIG) : "signoff/rtm_top.toml"}]
set block_path  [expr {[info exists ::env(POWER_BLOCK)] ? $::env(POWER_BLOCK) : "build/rtm_top/reports/power_sources.toml"}]

read_db $odb_path

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]
set pitch 50.0
set pad   16.0

# ------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------

set lines {}
foreach {net_name start} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list \
        [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if {![llength $straps]} {
    error "no M9 straps on $net_name in $odb_path"
  }
  set straps [lsort -real -index 0 $straps]

  # A point is kept only where its strap reaches the pad's centre line.
  set points [dict create]
  for {set y $start} {$y + $pad / 2 <= $die_y} {set y [expr {$y + $pitch}]} {
    for {set x $start} {$x + $pad / 2 <= $die_x} {set x [expr {$x + $pitch}]} {
      foreach strap $straps {
        lassign $strap strap_x low high
        if {abs($strap_x - $x) <= $pad / 2 && $low <= $y && $y <= $high} {
          dict set points [format {["M9", %.3f, %.3f]} $strap_x $y] 1
        }
      }
    }
  }
  set points [dict keys $points]
  lappend lines "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  puts "$net_name: [llength $straps] strap segments, [llength $points] feed points"
}

set generated [join $lines \n]
file mkdir [file dirname $block_path]
set stream [open $block_path w]
puts $stream $generated
close $stream

# ------------------------------------------------------------------
# Sign-off configuration
# ------------------------------------------------------------------

# The points replace the lines between the two marks, which must each
# stand once in the file.
set begin_mark "# begin generated sources"
set end_mark   "# end generated sources"

set stream [open $config_path]
set config [read $stream]
close $stream

set begin [string first "\n$begin_mark" $config]
set end   [string first "\n$end_mark\n" $config]
if {$begin < 0 || $end < $begin
    || [string first "\n$begin_mark" $config [expr {$begin + 1}]] >= 0
    || [string first "\n$end_mark\n" $config [expr {$end + 1}]] >= 0} {
  error "$config_path: wants one '$begin_mark' line and, after it, one '$end_mark' line"
}
set head_end [expr {[string first "\n" $config [expr {$begin + 1}]] + 1}]
set updated "[string range $config 0 [expr {$head_end - 1}]]$generated[string range $config $end end]"

if {$updated eq $config} {
  puts "power_sources: $config_path holds the feed points of $odb_path"
} else {
  set stream [open $config_path w]
  puts -nonewline $stream $updated
  close $stream
  puts "power_sources: $config_path rewritten with the feed points of $odb_path"
}
