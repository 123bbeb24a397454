read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_DIR)/ncd.v
link_design ncd

# fill, tap and decap masters have supply pins alone
set block [ord::get_db_block]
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
      dict set physical_only [$master getName] 1
    }
  }
}
set instances [llength [$block getInsts]]
set physical 0
foreach inst [$block getInsts] {
  if { [dict exists $physical_only [[$inst getMaster] getName]] } {
    incr physical
  }
}
if { $physical == 0 } {
  error "handoff read: ncd.v has no fill, tap or decap cells"
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if { $net eq "NULL" || [llength [$net getITerms]] != $instances } {
    error "handoff read: $supply does not reach every instance of ncd.v"
  }
}
puts "handoff read ok: ncd.v linked to the cell and macro abstracts, $instances instances\
  ($physical fill, tap or decap), VDD and VSS on each"
