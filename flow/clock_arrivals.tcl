source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

# late clock arrival at every core_clk flop at the slow corner
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if { ![get_property $pin is_register_clock] } {
    continue
  }
  set cell [get_property [get_property $pin instance] ref_name]
  if { [string match ICG* $cell] || [lsearch -exact [get_property [get_property $pin clocks] name] core_clk] < 0 } {
    continue
  }
  lappend arrivals [list [get_property $pin full_name] [get_property $pin arrival_max_rise]]
}
set arrivals [lsort -real -index 1 $arrivals]

# the tree from the port to a pin, stage by stage
proc clock_path { pin_name } {
  set stages {}
  set pin [get_pins $pin_name]
  for { set depth 0 } { $depth < 60 } { incr depth } {
    lappend stages [format "%s %.1f" [get_property $pin full_name] [get_property $pin arrival_max_rise]]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if { [llength $driver] == 0 } {
      break
    }
    set inst [get_property $driver instance]
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set next {}
    foreach input $inputs {
      if { [get_property $input is_clock] } {
        set next $input
      }
    }
    if { $next eq "" } {
      set next [lindex $inputs 0]
    }
    lappend stages [format "%s %.1f" [get_property $driver full_name] [get_property $driver arrival_max_rise]]
    set pin $next
  }
  return $stages
}

set report [open $::env(ARRIVALS_FILE) w]
set count [llength $arrivals]
set first [lindex $arrivals 0]
set second [lindex $arrivals 1]
set last [lindex $arrivals end]
puts $report "registers $count"
puts $report [format "spread %.1f from %s (%.1f) to %s (%.1f)" [expr { [lindex $last 1] - [lindex $first 1] }] \
  [lindex $first 0] [lindex $first 1] [lindex $last 0] [lindex $last 1]]
puts $report [format "spread_without_first %.1f from %s (%.1f)" [expr { [lindex $last 1] - [lindex $second 1] }] \
  [lindex $second 0] [lindex $second 1]]
foreach share {0.001 0.01 0.5 0.99 0.999} {
  set index [expr { min($count - 1, int($share * $count)) }]
  puts $report [format "quantile %s %.1f" $share [lindex [lindex $arrivals $index] 1]]
}
foreach end [list $first $second $last] {
  puts $report "path [lindex $end 0]"
  foreach stage [clock_path [lindex $end 0]] {
    puts $report "  $stage"
  }
}
close $report
