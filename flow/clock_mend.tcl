# Clock-path transitions on a routed database. The requirements hold every clock pin to 45 ps at SS, and the
# constraints set that limit on clock paths at every corner; the routed tree of r110 read up to 53 ps at SS on
# the flow's extraction, at a clock gate's output into a large root buffer, at leaf buffers behind a small root
# buffer on a long net, and at a buffer 25 um from a trunk driver of the largest size.
#
# clock_mend takes each clock net with a pin over the bound, in this order of changes:
#  1. its driver to the SLVT flavour of the same size, which has the same outline and pins (no wire changes);
#  2. its driver to the next size of its kind (clock gates ICGx1 to ICGx5, buffers BUFx4f to BUFx24), moved
#     to the nearest free sites by the detailed placer, with every other cell held in place;
#  3. where the driver is a buffer that may not change or has no larger size, the changeable loads of the net
#     (all of them if the driver's own output is over, else those over) move to a twin: a new buffer of the
#     driver's master (BUFx12f at most) on the driver's input net, placed beside the driver, so that those
#     loads keep the stages of the tree that they had.
# Decisions are taken on the extracted wires at hand and timed again; the changed nets are then routed again,
# extracted, and the pins looked at anew, for a few rounds. The procedure ends with the number of clock pins
# still over the bound.
#
# Arguments: bound in ps; a procedure that says whether an instance may change (takes a dbInst); the prefix of
# new cells' and nets' names; the file stem for reports; the most rounds.

proc clock_mend_ladder { master } {
  if { ![regexp {^(ICG|BUF)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} $master -> kind size suffix flavour] } {
    return {}
  }
  if { $kind == "ICG" } {
    return [lmap size {1 2 3 4 5} { format "ICGx%d_ASAP7_75t_SL" $size }]
  }
  return {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
}

# clock-path pins over the bound, from the timer's report with the clock-path limit set to the bound for
# that report alone; the constraints' limit is set again after it
proc clock_mend_pins { bound limit } {
  set_max_transition -clock_path $bound [all_clocks]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set report [sta::redirect_string_end]
  set_max_transition -clock_path $limit [all_clocks]
  set pins {}
  foreach line [split $report \n] {
    if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin pin_limit slew] \
      && abs($pin_limit - $bound) < 0.001 } {
      lappend pins [list $pin $slew]
    }
  }
  return $pins
}

proc clock_mend_driver { dbnet } {
  foreach iterm [$dbnet getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# one pass of decisions on the pins over the bound; returns the number of changes
proc clock_mend_pass { bound limit may_change prefix } {
  global clock_mend_moved clock_mend_twins clock_mend_rewired
  set block [ord::get_db_block]
  set db [ord::get_db]
  set nets [dict create]
  foreach entry [clock_mend_pins $bound $limit] {
    lassign $entry pin slew
    set dbnet [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
    if { $dbnet != "NULL" } {
      dict lappend nets [$dbnet getName] [list $pin $slew]
    }
  }
  set changes 0
  dict for {name over} $nets {
    set dbnet [$block findNet $name]
    set driver [clock_mend_driver $dbnet]
    if { $driver == "NULL" } {
      puts "clock mend: $name has no driving cell; [llength $over] pins over $bound ps, left as they are"
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set ladder [clock_mend_ladder $master]
    set worst [lindex [lsort -real -decreasing -index 1 $over] 0]
    if { [{*}$may_change $inst] && [llength $ladder] } {
      # 1. same size, SLVT; 2. next size
      regexp {^([A-Z]+x\d+f?)_} $master -> size_name
      set same [lsearch -inline -glob $ladder "${size_name}_*"]
      set position [lsearch -exact $ladder $master]
      set next ""
      if { $same != "" && $same != $master } {
        set next $same
      } elseif { $position >= 0 && $position < [llength $ladder] - 1 } {
        set next [lindex $ladder [expr { $position + 1 }]]
        dict set clock_mend_moved [$inst getName] 1
      }
      if { $next != "" } {
        puts "clock mend: [$inst getName] $master -> $next, net $name, worst [lindex $worst 0] [lindex $worst 1] ps"
        replace_cell [$inst getName] $next
        incr changes
        continue
      }
    }
    # 3. a twin of the driver takes the changeable loads
    if { ![string match "BUF*" $master] || ([{*}$may_change $inst] && $master != [lindex $ladder end]) } {
      puts "clock mend: $name, driver [$inst getName] ($master) can take no twin; worst [lindex $worst 0] [lindex $worst 1] ps"
      continue
    }
    set driver_over 0
    set over_pins {}
    foreach entry $over {
      lappend over_pins [lindex $entry 0]
    }
    set loads {}
    foreach iterm [$dbnet getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin_name [string map {\\ {}} $pin_name]
      if { ![{*}$may_change [$iterm getInst]] } {
        continue
      }
      if { [lsearch -exact $over_pins $pin_name] >= 0 } {
        lappend loads $iterm
      } else {
        lappend others $iterm
      }
    }
    set driver_pin [string map {\\ {}} "[$inst getName]/[[$driver getMTerm] getName]"]
    if { [lsearch -exact $over_pins $driver_pin] >= 0 && [info exists others] } {
      set loads [concat $loads $others]
    }
    unset -nocomplain others
    if { [llength $loads] == 0 } {
      puts "clock mend: $name, no load that may change; worst [lindex $worst 0] [lindex $worst 1] ps"
      continue
    }
    set input [[$inst findITerm A] getNet]
    set index [dict size $clock_mend_twins]
    # the twin is of the driver's size up to BUFx12f, whose input loads the driver's input net less
    set twin_master $master
    if { [lsearch -exact $ladder $master] > [lsearch -exact $ladder BUFx12f_ASAP7_75t_SL] } {
      set twin_master BUFx12f_ASAP7_75t_SL
    }
    set twin [odb::dbInst_create $block [$db findMaster $twin_master] "${prefix}twin_$index"]
    set twin_net [odb::dbNet_create $block "${prefix}twin_net_$index"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $input
    [$twin findITerm Y] connect $twin_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus PLACED
    dict set clock_mend_twins [$twin getName] 1
    dict set clock_mend_moved [$twin getName] 1
    dict set clock_mend_rewired $name 1
    puts "clock mend: [$twin getName] ($twin_master) beside [$inst getName] takes [llength $loads] loads of $name, worst [lindex $worst 0] [lindex $worst 1] ps"
    incr changes
  }
  return $changes
}

# the extracted wires reach the timer through a parasitics file
proc clock_mend_extract { stem } {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $stem.spef
  read_spef $stem.spef
}

proc clock_mend { bound limit may_change prefix stem rounds } {
  global clock_mend_moved clock_mend_twins clock_mend_rewired
  set block [ord::get_db_block]
  set clock_mend_twins [dict create]
  # transitions on a clock path are the tree's only once the clocks are propagated
  set_propagated_clock [all_clocks]
  clock_mend_extract $stem
  for { set round 1 } { $round <= $rounds } { incr round } {
    set over [llength [clock_mend_pins $bound $limit]]
    puts "clock mend: round $round, $over clock pins over $bound ps"
    if { $over == 0 } {
      return 0
    }
    set places [dict create]
    foreach inst [$block getInsts] {
      dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    }
    set clock_mend_moved [dict create]
    set clock_mend_rewired [dict create]
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    source $::env(PROJECT_DIR)/flow/routing_layers.tcl
    global_route -start_incremental
    # decisions on the wires at hand, timed again after each pass
    for { set pass 0 } { $pass < 3 } { incr pass } {
      if { [clock_mend_pass $bound $limit $may_change $prefix] == 0 } {
        break
      }
    }
    # the resized cells and the twins go to free sites; every other cell stays where it is
    set locked {}
    foreach inst [$block getInsts] {
      if { ![dict exists $clock_mend_moved [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement
    # the wires of every net on a cell that moved or changed its outline go, and are routed again
    set touched [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [dict exists $places $name] && [dict get $places $name] == [concat [$inst getLocation] [$inst getOrient]] \
        && ![dict exists $clock_mend_moved $name] } {
        continue
      }
      if { [dict exists $places $name] && ![dict exists $clock_mend_moved $name] } {
        error "clock mend: $name moved, and was not to move"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
          dict set touched [$net getName] $net
        }
      }
    }
    # and the nets that lost loads to a twin
    dict for {name value} $clock_mend_rewired {
      dict set touched $name [$block findNet $name]
    }
    dict for {name net} $touched {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set changed 0
    dict for {name master} $masters {
      set inst [$block findInst $name]
      if { $inst != "NULL" && [[$inst getMaster] getName] != $master } {
        incr changed
      }
    }
    puts "clock mend: round $round, $changed cells changed, [dict size $clock_mend_twins] twins in all, [dict size $touched] nets routed again"
    global_route -end_incremental
    for { set call 0 } { $call < 3 } { incr call } {
      detailed_route -output_drc $stem.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
      set report [open $stem.drc.rpt]
      set violations [regexp -all -line {^violation type} [read $report]]
      close $report
      puts "clock mend: $violations routing violations after call [expr { $call + 1 }]"
      if { $violations == 0 } {
        break
      }
    }
    clock_mend_extract $stem
  }
  set over [clock_mend_pins $bound $limit]
  puts "clock mend: [llength $over] clock pins over $bound ps after $rounds rounds"
  foreach entry $over {
    puts "clock mend: over [lindex $entry 0] [lindex $entry 1] ps"
  }
  return [llength $over]
}
