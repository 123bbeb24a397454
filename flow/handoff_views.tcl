read_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(HANDOFF_DIR)

# netlists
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
write_verilog -include_pwr_gnd $views/ncd.v
write_verilog -remove_cells $physical_only $views/ncd_logic.v

# abstract
# every layer in use is blocked over the die, then the M8 and M9 blockages are taken out again:
# those layers hold only the supply straps, which stay in the abstract as pins
write_abstract_lef -bloat_occupied_layers $views/ncd.lef.full
set source [open $views/ncd.lef.full]
set abstract [open $views/ncd.lef w]
set in_obs 0
set skip 0
while { [gets $source line] >= 0 } {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obs 1
  } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
    set in_obs 0
    set skip 0
  } elseif { $in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] } {
    set skip [expr { $layer in {M8 M9} }]
  }
  if { !$skip } {
    puts $abstract $line
  }
}
close $source
close $abstract
file delete $views/ncd.lef.full

# parasitics, after the other views since extraction drops the router's patches
# the kit's rules hold one model, so every corner of sign-off reads the same extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(HANDOFF_SPEF_CORNERS) {
  write_spef $views/ncd_$corner.spef
}
