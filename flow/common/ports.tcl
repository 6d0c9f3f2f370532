# ------------------------------------------------------------------
# ports.tcl    Registers at the ports of a level
# ------------------------------------------------------------------

# A port register takes a port on D or SI, or drives one from QN or Q,
# through buffers and inverters only. Scan enable and reset reach
# every register and are not counted. REGISTERS is a dict keyed by the
# database names of the registers, and the ports named in SKIP are
# passed over. The result maps each port register's name to the
# directions, in and out, in which a port reaches it. The walk runs on
# the database, whose names keep their escapes.
proc port_registers {registers skip} {
  set repeaters [dict create]
  set found [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] in $skip || [$bterm getSigType] in {POWER GROUND}} continue
    set inward [expr {[$bterm getIoType] eq "INPUT"}]
    set direction [expr {$inward ? "in" : "out"}]
    set net [$bterm getNet]
    if {$net eq "NULL"} continue

    set queue [list $net]
    set seen  [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {$inward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $registers $name]} {
          if {[[$iterm getMTerm] getName] in {D SI Q QN}
              && (![dict exists $found $name] || $direction ni [dict get $found $name])} {
            dict lappend found $name $direction
          }
          continue
        }
        # With several corners loaded each library holds the cell, and
        # the first serves.
        set master [[$inst getMaster] getName]
        if {![dict exists $repeaters $master]} {
          set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
          dict set repeaters $master [expr {$lib_cell ne ""
            && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
        }
        if {![dict get $repeaters $master]} continue
        foreach other [$inst getITerms] {
          if {$inward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
          set next [$other getNet]
          if {$next ne "NULL" && $next ni $seen} {
            lappend queue $next
            lappend seen $next
          }
        }
      }
    }
  }
  return $found
}
