source $::env(SCRIPTS_DIR)/load.tcl
load_design start.odb start.sdc
set_thread_count $::env(NUM_CORES)
source $::env(ECO_PATCH)
source $::env(ECO_CHAINS)
source $::env(PROJECT_DIR)/flow/routing_layers.tcl
global_route -start_incremental

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set added {}
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

proc eco_net { reference } {
  global block gate_output
  set fields [split $reference :]
  switch [lindex $fields 0] {
    new {
      return $gate_output([lindex $fields 1]:[lindex $fields 2])
    }
    net {
      set net [$block findNet [join [lrange $fields 1 end] :]]
    }
    pin {
      set inst [$block findInst [join [lrange $fields 1 end-1] :]]
      if { $inst == "NULL" } {
        error "eco: no instance for $reference"
      }
      set iterm [$inst findITerm [lindex $fields end]]
      set net [$iterm getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "eco1_net_[$inst getName]_[lindex $fields end]"]
        $iterm connect $net
      }
    }
    port {
      set net [[$block findBTerm [join [lrange $fields 1 end] :]] getNet]
    }
    default {
      error "eco: reference $reference"
    }
  }
  if { $net == "NULL" } {
    error "eco: no net for $reference"
  }
  return $net
}

# new registers, as scan flops of the same drive
foreach entry $eco_new_registers {
  lassign $entry name cell clock
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive flavor
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "eco1_q_$name"]
  [$inst findITerm QN] connect $net
  lappend added $inst
}

# gates of the new cones, outputs first so that any order of inputs resolves
foreach entry $eco_gates {
  set name [lindex $entry 0]
  set inst [odb::dbInst_create $block [$db findMaster [lindex $entry 1]] $name]
  foreach {pin reference} [lrange $entry 2 end] {
    if { $reference == "out" } {
      set net [odb::dbNet_create $block "${name}_$pin"]
      [$inst findITerm $pin] connect $net
      set gate_output($name:$pin) $net
    }
  }
  lappend added $inst
}
foreach entry $eco_gates {
  set inst [$block findInst [lindex $entry 0]]
  foreach {pin reference} [lrange $entry 2 end] {
    if { $reference != "out" } {
      [$inst findITerm $pin] connect [eco_net $reference]
    }
  }
}

# changed endpoints take their new cones; what then drives nothing goes
set old_nets {}
set changed_nets [dict create]
foreach entry $eco_endpoints {
  lassign $entry target reference
  set fields [split $target :]
  set inst [$block findInst [join [lrange $fields 1 end-1] :]]
  set iterm [$inst findITerm [lindex $fields end]]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    $iterm disconnect
    lappend old_nets [$old getName]
    dict set changed_nets [$old getName] 1
  }
  $iterm connect [eco_net $reference]
}

set removed {}
while { [llength $old_nets] > 0 } {
  set net [$block findNet [lindex $old_nets end]]
  set old_nets [lrange $old_nets 0 end-1]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if { $loads > 0 || $driver == "NULL" } {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(DFF|SDF|ICG|TAP|FILL|DECAP)} [$master getName]] || [$inst isDoNotTouch] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if { $input != "NULL" && [$iterm isInputSignal] } {
      lappend old_nets [$input getName]
      dict set changed_nets [$input getName] 1
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco: [llength $added] cells added, [llength $removed] removed"
set report [open $::env(RESULTS_DIR)/eco1_removed.txt w]
puts $report [join $removed \n]
close $report

# first places: the mean of the placed pins on each cell's nets, new neighbours after a few rounds
foreach inst $added {
  set where([$inst getName]) {}
}
for { set pass 0 } { $pass < 8 } { incr pass } {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 24 } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour == $inst } {
          continue
        }
        if { [dict exists $start_insts [$neighbour getName]] } {
          lassign [$neighbour getLocation] x y
        } elseif { [llength $where([$neighbour getName])] == 2 } {
          lassign $where([$neighbour getName]) x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $xs] > 0 } {
      set where([$inst getName]) [list [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] \
        [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]]
    }
  }
}
foreach inst $added {
  if { [llength $where([$inst getName])] != 2 } {
    error "eco: no place for [$inst getName]"
  }
  $inst setLocation {*}$where([$inst getName])
  $inst setPlacementStatus PLACED
}

# only the new cells move; a start cell that a repair pushed aside goes back first
proc eco_legalize { } {
  global block start_insts
  set locked {}
  foreach inst [$block getInsts] {
    if { ![dict exists $start_insts [$inst getName]] } {
      continue
    }
    lassign [dict get $start_insts [$inst getName]] x y orient
    if { [$inst getLocation] != [list $x $y] || [$inst getOrient] != $orient } {
      puts "eco: [$inst getName] back to its start place"
      $inst setOrient $orient
      $inst setLocation $x $y
    }
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

remove_fillers
eco_legalize

# clock from the nearest leaf of the new register's clock
proc eco_distance { first second } {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
}

set leaves {}
foreach net [$block getNets] {
  if { [string match "clknet_leaf_*" [$net getName]] } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend leaves [list $net [$iterm getInst]]
      }
    }
  }
}
foreach entry $eco_new_registers {
  lassign $entry name cell clock
  set inst [$block findInst $name]
  set best NULL
  foreach leaf $leaves {
    lassign $leaf net driver
    if { ![string match "*_$clock" [$net getName]] } {
      continue
    }
    set distance [eco_distance $inst $driver]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect $best
}

# scan: after the nearest flop of the same clock, enable from that flop
set chain_flops {}
foreach inst [$block getInsts] {
  if { [regexp {^SDFH} [[$inst getMaster] getName]] && [dict exists $start_insts [$inst getName]] } {
    set clock_net [[$inst findITerm CLK] getNet]
    if { $clock_net != "NULL" } {
      lappend chain_flops [list $inst [$clock_net getName]]
    }
  }
}
proc eco_scan_next { net depth } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SI" && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]] } {
      return [list $net $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match "scan_out*" [$bterm getName]] } {
      return [list $net NULL]
    }
  }
  if { $depth < 16 } {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [$master getName]] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            set found [eco_scan_next [$output getNet] [expr { $depth + 1 }]]
            if { [lindex $found 0] != "NULL" } {
              return $found
            }
          }
        }
      }
    }
  }
  return [list NULL NULL]
}

set insertions [open $::env(RESULTS_DIR)/eco1_scan.txt w]
foreach entry $eco_new_registers {
  lassign $entry name cell clock
  set inst [$block findInst $name]
  set best NULL
  foreach item $chain_flops {
    lassign $item flop clock_name
    if { ![string match "*_$clock" $clock_name] || ![dict exists $eco_chain_of [$flop getName]] } {
      continue
    }
    if { $eco_chain_length([dict get $eco_chain_of [$flop getName]]) >= $eco_chain_limit } {
      continue
    }
    set distance [eco_distance $inst $flop]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $flop
      set best_distance $distance
    }
  }
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  # hold buffers may stand between a chain flop and the next, so the new flop goes in just ahead of the
  # next flop's scan input, or of the scan output port
  lassign [eco_scan_next [[$best findITerm QN] getNet] 0] previous_net successor
  if { $previous_net == "NULL" } {
    error "eco: no scan successor of [$best getName]"
  }
  [$inst findITerm SI] connect $previous_net
  if { $successor != "NULL" } {
    $successor disconnect
    $successor connect [[$inst findITerm QN] getNet]
  } else {
    foreach bterm [$previous_net getBTerms] {
      $bterm disconnect
      $bterm connect [[$inst findITerm QN] getNet]
    }
  }
  puts $insertions "[$best getName]\t$name"
  set chain [dict get $eco_chain_of [$best getName]]
  dict set eco_chain_of $name $chain
  incr eco_chain_length($chain)
  lappend chain_flops [list $inst [[$inst findITerm CLK] getNet] getName]]
}
close $insertions

# wires of every net whose pins changed go, and the router takes them again
proc eco_route { } {
  global block start_insts changed_nets
  set touched 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" } {
      continue
    }
    set changed [dict exists $changed_nets [$net getName]]
    foreach iterm [$net getITerms] {
      if { ![dict exists $start_insts [[$iterm getInst] getName]] } {
        set changed 1
        break
      }
    }
    if { $changed } {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "eco: $touched nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/eco1.spef
  read_spef $::env(RESULTS_DIR)/eco1.spef
  report_worst_slack -max
  report_worst_slack -min
}

global_connect
eco_route
orfs_write_db $::env(RESULTS_DIR)/eco1_routed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/eco1_routed.sdc

# repair of the new paths alone: start cells keep their masters, and only nets that touch new cells
# take buffers
proc eco_hold { value } {
  global block start_insts
  foreach inst [$block getInsts] {
    if { [dict exists $start_insts [$inst getName]] } {
      $inst setDoNotTouch $value
    }
  }
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" } {
      continue
    }
    set touches 0
    foreach iterm [$net getITerms] {
      if { ![dict exists $start_insts [[$iterm getInst] getName]] } {
        set touches 1
        break
      }
    }
    if { !$touches } {
      $net setDoNotTouch $value
    }
  }
}

global_route -start_incremental
eco_hold 1
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin 10
eco_hold 0
eco_legalize
eco_route

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
