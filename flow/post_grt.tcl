source $::env(PROJECT_DIR)/flow/clock_spacing.tcl
source $::env(PROJECT_DIR)/flow/congestion_relief.tcl

proc reroute_changed {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_design_area
  report_worst_slack -max
  report_worst_slack -min
}

estimate_parasitics -global_routing
report_design_area
set unbuffer_slack 50
set unbuffer_fanout 12
set tree_slack 120

# repeaters of a driver's net: the setup buffers and inverters between it and its loads, by the names that
# setup repair gives them
proc repeater_of {iterm} {
  set inst [$iterm getInst]
  return [expr {[string match rebuffer* [$inst getName]]
                && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [$iterm isInputSignal]}]
}
proc repeater_tree {net} {
  set cells {}
  set loads {}
  set nets {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0} {
      return {}
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[repeater_of $iterm]} {
        set inst [$iterm getInst]
        lappend cells $inst
        set inverted [regexp {^INV} [[$inst getMaster] getName]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$parity ^ $inverted}]]
          }
        }
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list $iterm $parity]
      }
    }
  }
  return [list $cells $loads $nets]
}

# setup buffers and inverters on paths far from critical go, and their nets are buffered again for
# transition alone. The placement's repairs buffer long nets on a rough placement and a single wire
# resistance, and the bus census of r63 found 99% of those repeaters on nets with over 20 ps of transition
# margin and most of their ends 100 to 300 ps early on global routes. A tree with inverters goes whole: its
# loads of even parity join the driver's net and the others one new inverter. Such trees go only with over
# 120 ps of slack in every cell, since at 50 ps setup repair had to put 15,252 buffers back (r79)
set block [ord::get_db_block]
set slack_of [dict create]
foreach cell [get_cells -quiet rebuffer*] {
  set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
  if {[llength $output] == 1} {
    dict set slack_of [get_full_name $cell] [get_property $output slack_max]
  }
}
set roots {}
foreach name [dict keys $slack_of] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driven_by_repeater 0
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match rebuffer* [[$driver getInst] getName]]} {
          set driven_by_repeater 1
        }
      }
      if {!$driven_by_repeater} {
        dict set roots [[$iterm getNet] getName] 1
      }
    }
  }
}
global_route -start_incremental
set trees_removed 0
set tree_cells 0
set inverters_added 0
foreach root [dict keys $roots] {
  set net [$block findNet $root]
  set tree [repeater_tree $net]
  if {[llength $tree] == 0} {
    continue
  }
  lassign $tree cells loads nets
  set inverting 0
  set slow 0
  foreach inst $cells {
    if {[regexp {^INV} [[$inst getMaster] getName]]} {
      set inverting 1
    }
    set slack [dict get $slack_of [$inst getName]]
    if {$slack ne "INF" && $slack <= $tree_slack} {
      set slow 1
    }
  }
  if {!$inverting || $slow} {
    continue
  }
  set odd {}
  foreach load $loads {
    lassign $load iterm parity
    $iterm disconnect
    if {$parity} {
      lappend odd $iterm
    } else {
      $iterm connect $net
    }
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach tree_net [lrange $nets 1 end] {
    odb::dbNet_destroy $tree_net
  }
  if {[llength $odd] > 0} {
    set x 0
    set y 0
    foreach iterm $odd {
      lassign [[$iterm getInst] getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    set name unbuffer_inv_$inverters_added
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] $name]
    set inverted_net [odb::dbNet_create $block ${name}_net]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted_net
    foreach iterm $odd {
      $iterm connect $inverted_net
    }
    $inverter setLocation [expr {$x / [llength $odd]}] [expr {$y / [llength $odd]}]
    $inverter setPlacementStatus PLACED
    incr inverters_added
  }
  incr trees_removed
  incr tree_cells [llength $cells]
}
puts "post_grt: $trees_removed repeater trees with inverters taken off ($tree_cells cells), $inverters_added inverters added"
reroute_changed

set unneeded {}
set kept_wide 0
foreach cell [get_cells -quiet rebuffer*] {
  set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
  if {[llength $output] != 1} {
    continue
  }
  set slack [get_property $output slack_max]
  if {$slack ne "INF" && $slack <= $unbuffer_slack} {
    continue
  }
  # a buffer that splits a wide net stays, so its driver does not take the whole fan-out
  set input [get_pins -quiet -of_objects $cell -filter "direction==input"]
  set merged [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction==input"]] - 1
                    + [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction==input"]]}]
  if {$merged > $unbuffer_fanout} {
    incr kept_wide
    continue
  }
  lappend unneeded [get_full_name $cell]
}
puts "post_grt: $kept_wide setup buffers kept, whose removal would leave a net of over $unbuffer_fanout loads"
puts "post_grt: [llength $unneeded] setup buffers with over $unbuffer_slack ps of setup slack"
if {[llength $unneeded] > 0} {
  global_route -start_incremental
  remove_buffers {*}$unneeded
  reroute_changed
}

# transitions aim 5% under their limit here: global-route parasitics follow the layers, and the routed
# ECO still keeps 20% in hand on extracted wires
# the case analysis on test_mode leaves the nets behind it without transitions for the flow's timer, while
# sign-off prices them (eight reset-bypass pins at 72.2 ps in r94), so it is lifted for this repair
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 5 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
reroute_changed

# 10 ps of setup slack (1.5% of the period) stays in hand for the difference between estimated and
# extracted wires
global_route -start_incremental
repair_timing -setup -setup_margin 10
reroute_changed
global_route -start_incremental
repair_timing -hold -hold_margin 5
detailed_placement
report_design_area

# tree cells that the repairs' legalization put beside their driver move off again; their nets are routed
# anew with the rest, and the guides written once more for the detailed router
clock_spacing_legalized 10
file delete -force $::env(REPORTS_DIR)/congestion_final.txt
set overflow [congestion_route $::env(REPORTS_DIR)/congestion_post_recover_power.rpt]

# edges over capacity
congestion_relief $::env(REPORTS_DIR)/congestion_post_recover_power.rpt $overflow 40 3
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
