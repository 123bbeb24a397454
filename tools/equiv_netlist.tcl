# routed database to a netlist for eqcheck
# environment: ODB_FILE, VERILOG_FILE

read_db $::env(ODB_FILE)

# fill, tap and decap masters have supply pins alone
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend physical_only [$master getName]
    }
  }
}
puts "equiv netlist: leaving out [llength $physical_only] physical-only masters"

write_verilog -remove_cells $physical_only $::env(VERILOG_FILE)
