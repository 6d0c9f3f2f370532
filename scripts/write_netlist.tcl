# ------------------------------------------------------------------
# write_netlist.tcl    Logical netlist of a database, without fill
# ------------------------------------------------------------------

read_db $::env(NETLIST_DB)

# Fill, decap and taps have no timing view. The kit's LEF gives decap
# the class of fill.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
