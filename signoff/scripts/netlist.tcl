source [file join [file dirname [info script]] plain_names.tcl]

if {![file readable $::env(CHECK_DB)]} {
  utl::error CHK 63 "no database $::env(CHECK_DB)"
}
read_db $::env(CHECK_DB)
plain_names [ord::get_db_block]

# physical-only cells have no model and no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
