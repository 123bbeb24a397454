# Last fixes of the ECO's layout, on its routed database: the sign-off of release run r108 found one setup end
# below zero at SS (-8.4 ps) and 8 pins over the 70 ps transition limit (up to 76.5 ps), and the clock-trunk
# report a jog below M6 on three trunk nets; the layout of r110 had 43 clock pins over the constraints' 45 ps
# clock-path limit at SS, 22 of them on the ECO's new clock buffers and the base's nets that they load.
# First the clock tree: only the ECO's own clock cells change size, and clock buffers that the ECO adds
# (twins) take the ECO's loads off a start buffer that is over. Then no cell of the routed layout moves: slow
# nets take buffers in free sites, cells of late paths change to the faster threshold voltage of the same
# outline and pins, and only the nets whose pins changed, and the trunks named below, are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco1.odb 5_5_eco1.sdc
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_DIR)/flow/routing_layers.tcl
set block [ord::get_db_block]
set fix_files $::env(RESULTS_DIR)/eco1_fix

# clock-path transitions; a cell of the start does not change. The bound keeps 1 ps of the 45 ps limit on the
# flow's extraction: a bound of 42 ps on a base mended to 41 ps (run r112) left hold at -5.0 ps on the flow's
# timing, against +1.7 ps with this bound on the base mended to 44 ps (r111)
set start_cells [dict create]
set start_list [open $::env(RESULTS_DIR)/eco1_start_cells.txt]
foreach name [split [read $start_list] \n] {
  if { $name != "" } {
    dict set start_cells $name 1
  }
}
close $start_list
if { [dict size $start_cells] == 0 } {
  error "fix: no start cells listed"
}
proc fix_may_change { inst } {
  global start_cells
  return [expr { ![dict exists $start_cells [$inst getName]] }]
}
remove_fillers
source $::env(PROJECT_DIR)/flow/clock_mend.tcl
clock_mend 44 45 fix_may_change eco1_clkbuf_ $fix_files.clock 4

# the flow's timer reads transitions about 8% above the sign-off's on these wires (82.9 ps against 76.5 ps
# at the worst pin of r108) and setup slack about 5 ps below it (-13.2 ps against -8.4 ps on the same end),
# so the bounds below keep that much in hand and more
set slow_bound 66
set setup_target 5

set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

proc fix_extract { } {
  global fix_files
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $fix_files.spef
  read_spef $fix_files.spef
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
}

proc fix_is_clock { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

# signal nets with a pin whose transition is above the bound, from the timer's report of the limit
# tightened to the bound for that report alone
proc fix_slow_nets { bound } {
  global block fix_files
  set_max_transition $bound [current_design]
  report_check_types -max_slew -violators -digits 2 > $fix_files.slew.txt
  set_max_transition 70 [current_design]
  set nets [dict create]
  set file [open $fix_files.slew.txt]
  foreach line [split [read $file] \n] {
    if { ![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-} $line -> pin slew] } {
      continue
    }
    set dbnet [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
    if { $dbnet == "NULL" || [$dbnet getSigType] != "SIGNAL" } {
      continue
    }
    if { ![dict exists $nets [$dbnet getName]] } {
      puts "fix: transition $slew ps at $pin, net [$dbnet getName]"
    }
    dict set nets [$dbnet getName] $dbnet
  }
  close $file
  puts "fix: [dict size $nets] signal nets with a transition over $bound ps"
  return $nets
}

# every cell of the routed layout is held where it is while the repairs run
proc fix_lock { } {
  global block routed
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $routed [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc fix_unlock { locked } {
  global block routed
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if { ![dict exists $routed [$inst getName]] } {
      continue
    }
    lassign [dict get $routed [$inst getName]] x y orient
    if { [$inst getLocation] != [list $x $y] || [$inst getOrient] != $orient } {
      error "fix: [$inst getName] moved from its routed place"
    }
  }
}

global_route -start_incremental
fix_extract
remove_fillers
set locked [fix_lock]

# transitions: the slow nets alone take buffers, and no cell of the routed layout changes
set slow [fix_slow_nets $slow_bound]
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  $net setDoNotTouch [expr { ![dict exists $slow [$net getName]] }]
}
repair_design -slew_margin 10 -cap_margin 10
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
detailed_placement
check_placement

# setup: the cells of each path below the target, off the clock tree, take the faster threshold voltage;
# a round ends when every such path has been changed, and the next looks at the paths anew
proc fix_swap { target rounds } {
  global block
  for { set round 0 } { $round < $rounds } { incr round } {
    set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $target]
    if { [llength $ends] == 0 } {
      break
    }
    set swapped 0
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if { $cell == "" } {
          continue
        }
        set inst [$block findInst [get_full_name $cell]]
        if { $inst == "NULL" || [fix_is_clock $inst] } {
          continue
        }
        set master [[$inst getMaster] getName]
        if { ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster] || [get_lib_cells -quiet */$faster] == "" } {
          continue
        }
        puts "fix: [$inst getName] $master -> $faster, end slack [format %.2f [expr { [$end slack] * 1e12 }]] ps"
        replace_cell [$inst getName] $faster
        incr swapped
      }
    }
    puts "fix: round $round, [llength $ends] ends below $target ps, $swapped cells swapped"
    report_worst_slack -max -digits 2
    if { $swapped == 0 } {
      break
    }
  }
}
fix_swap $setup_target 4
fix_unlock $locked

# the wires of every net whose pins changed go, and of the trunk whose jog on M5 the clock-trunk report
# found in r108's base layout and ECO layout alike; routed again alone, it ran on M6 and M7 in a trial. The
# trunks of two clock gates of the ECO kept their jogs when routed again and are listed in the records.
set touched 0
foreach net [$block getNets] {
  set again [expr { [$net getName] == "clknet_0__038756_" }]
  if { [$net getSigType] == "SIGNAL" } {
    foreach iterm [$net getITerms] {
      if { ![dict exists $routed [[$iterm getInst] getName]] } {
        set again 1
        break
      }
    }
  }
  if { $again } {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "fix: $touched nets routed again"
global_route -end_incremental
for { set call 0 } { $call < 3 } { incr call } {
  detailed_route -output_drc $fix_files.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set report [open $fix_files.drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
  puts "fix: $violations routing violations after call [expr { $call + 1 }]"
  if { $violations == 0 } {
    break
  }
}
fix_extract

# a net still over the bound once routed (a scan flop of the new store driving a buffer 3 um away, up to 82 ps
# in a trial at 7c4a5db) has its driver take the faster threshold voltage of the same outline and pins, so no
# wire changes (a flop too: the net is a signal net, so the driver is no clock cell); such drivers had hold
# slack of 87 ps and more at FF in that trial
dict for {name net} [fix_slow_nets $slow_bound] {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster] || [get_lib_cells -quiet */$faster] == "" } {
      continue
    }
    puts "fix: [$inst getName] $master -> $faster, driver of $name"
    replace_cell [$inst getName] $faster
  }
}
fix_slow_nets $slow_bound
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
