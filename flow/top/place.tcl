# ------------------------------------------------------------------
# place.tcl    Top placement repair and legalisation
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/reports.tcl
source flow/top/settings.tcl
read_top_timing

read_db build/rtm_top/3_global.odb
set_platform_dont_use
read_sdc constraints/rtm_top.func.sdc
set_top_rc

# The SDC holds scan_en low for functional mode. Lift it, so that the
# shift paths are timed and repaired at the functional period too.
unset_case_analysis [get_ports $scan_enable]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

buffer_ports

# Synthesis left one TIEHI driving 40 pins of the eight input
# converters, 165 x 315 um apart, and one driving 8 in the output
# stage. On global route 5's parasitics that net's pins read up to
# 1,712 ps of slew. Each pin gets its own tie cell beside it.
foreach port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 2 $port
}
estimate_parasitics -placement

# SRAM read data and the tile resets cross hundreds of microns. With
# no bound on wire length the resizer leaves them unbuffered.
repair_design -max_wire_length $max_wire_length

write_stage_reports build/rtm_top/reports/3_repair
write_db build/rtm_top/3_repair.odb

# ------------------------------------------------------------------
# Legalisation
# ------------------------------------------------------------------

# Repair drops buffers along wires that cross the SRAMs and tiles,
# and the legaliser's search out of a macro takes hours at this size.
# Each such cell moves first to just beyond the nearest free edge.
proc evict_from_macros {margin} {
  set block [ord::get_db_block]
  set pad [expr {int($margin * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
      [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    set inside [lsearch -inline -index 0 [lmap b $boxes {
      list [expr {$x >= [lindex $b 0] && $x < [lindex $b 2] && $y >= [lindex $b 1] && $y < [lindex $b 3]}] {*}$b
    }] 1]
    if {$inside eq ""} continue
    lassign $inside flag x0 y0 x1 y1
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    foreach candidate [list [list [expr {$x0 - $width}] $y] [list $x1 $y] \
                            [list $x [expr {$y0 - $height}]] [list $x $y1]] {
      lassign $candidate cx cy
      if {$cx < [$core xMin] || $cy < [$core yMin] || $cx + $width > [$core xMax] || $cy + $height > [$core yMax]} continue
      set blocked 0
      foreach b $boxes {
        if {$cx >= [lindex $b 0] && $cx < [lindex $b 2] && $cy >= [lindex $b 1] && $cy < [lindex $b 3]} { set blocked 1; break }
      }
      if {$blocked} continue
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
    }
    if {$best ne ""} {
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved
    }
  }
  puts "moved $moved cells off the macros"
}

evict_from_macros 2.5

detailed_placement

# ------------------------------------------------------------------
# Timing repair on the legal placement
# ------------------------------------------------------------------

# Legalising moved 22,000 cells off the macros, and a repair made
# before it lost 95 ps there. Each round repairs on the legal
# placement, with a slew margin for the long select wires, and
# legalises again. On one netlist the rounds ended at -89, +6 and
# +14 ps. On placement 12 the first two ended at -40.0 and -37.8 ps,
# so a third round of 20 minutes is no longer run.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin
foreach round {1 2} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  detailed_placement
}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db build/rtm_top/3_place.odb
write_def build/rtm_top/3_place.def

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

source flow/top/place_report.tcl
