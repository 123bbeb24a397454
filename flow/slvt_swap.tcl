# cells of failing setup paths go to SLVT, a master of the same footprint, so the routing stays
# flops and clock cells keep their flavour, to leave hold and the tree as they are
proc slvt_swap_round {limit} {
  set db [ord::get_db]
  set count 0
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count $limit -endpoint_path_count 1]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL"} {
        continue
      }
      set master [$db_inst getMaster]
      set name [$master getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
        continue
      }
      if {[string match {SDF*} $base] || [string match {DFF*} $base] || [string match {ICG*} $base] || [$db_inst isFixed]} {
        continue
      }
      set fast [$db findMaster ${base}_ASAP7_75t_SL]
      if {$fast eq "NULL"} {
        continue
      }
      $db_inst swapMaster $fast
      incr count
    }
  }
  return [list [llength $paths] $count]
}

# the routed database is timed with its built tree
set_propagated_clock [all_clocks]
report_worst_slack -max

for {set round 1} {$round <= 3} {incr round} {
  lassign [slvt_swap_round 100000] failing swapped
  puts "slvt swap round $round: $failing failing endpoints, $swapped cells to SLVT"
  if {$swapped == 0} {
    break
  }
}
report_worst_slack -max
