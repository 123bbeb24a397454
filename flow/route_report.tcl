# figures of a routed stage for the landing checks, one "name value" line each
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)

set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}

# the verdict times the routed wires as extracted; the global-route estimate is kept beside it for the record
estimate_parasitics -global_routing
set estimate_setup [sta::worst_slack -max]
set estimate_hold [sta::worst_slack -min]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FIGURES_FILE).spef
read_spef $::env(FIGURES_FILE).spef
set report [open $::env(FIGURES_FILE) w]
puts $report "unrouted_nets $unrouted"
puts $report "setup_wns_ps [sta::worst_slack -max]"
puts $report "setup_tns_ps [sta::total_negative_slack -max]"
puts $report "hold_wns_ps [sta::worst_slack -min]"
puts $report "estimate_setup_wns_ps $estimate_setup"
puts $report "estimate_hold_wns_ps $estimate_hold"
sta::with_output_to_variable setup_text {check_setup -verbose}
set setup_file [open $::env(FIGURES_FILE).check_setup w]
puts $setup_file $setup_text
close $setup_file
close $report
