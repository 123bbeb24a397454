# worst slack of every signal port for one corner, either of the block flat or of its Liberty model in a wrapper,
# as rows for scripts/model_check.py

set started [clock milliseconds]
set view $::env(MODEL_CHECK_VIEW)
set corner $::env(MODEL_CHECK_CORNER)
set out [open $::env(MODEL_CHECK_OUT).part w]
puts $out "session\t$view\t$corner"

# corner libraries
# the kit's own liberty warning 1212, which the platform also silences
suppress_msg 1212
if {![llength $::env(MODEL_CHECK_LIBS)]} {
  error "model check: no libraries for corner $corner"
}
foreach lib $::env(MODEL_CHECK_LIBS) {
  read_liberty $lib
  puts $out "library\t[file tail $lib]"
}

# netlist and parasitics
read_verilog $::env(MODEL_CHECK_NETLIST)
link_design $::env(MODEL_CHECK_TOP)
puts $out "input\tnetlist\t$::env(MODEL_CHECK_NETLIST)"
if {$view eq "flat"} {
  read_spef $::env(MODEL_CHECK_SPEF)
  puts $out "input\tparasitics\t$::env(MODEL_CHECK_SPEF)"
}

# constraints
# the port delays are read as before the clock tree, on the clock at the port: with the tree built they refer to
# a register inside the block, which the wrapper does not have
unset -nocomplain ::env(SIGNOFF_MODE) ::env(NCD_MODE)
set ::clock_tree_built 0
read_sdc $::env(MODEL_CHECK_SDC)
set_propagated_clock [all_clocks]
puts $out "input\tconstraints\t$::env(MODEL_CHECK_SDC)"

# reset pins
# they keep the constraints' bound, and get a port delay on their own clock for the pass without it below
set resets [dict create {*}$::env(MODEL_CHECK_RESETS)]
foreach {port clock} $::env(MODEL_CHECK_RESETS) {
  set_input_delay -clock $clock -max 0 [get_ports $port]
  set_input_delay -clock $clock -min 0 [get_ports $port]
}

set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
puts $out "setting\ton-chip variation, recovery and removal checks on, propagated clocks [lmap clock [all_clocks] {get_name $clock}]"
puts $out "setting\treset pins [dict keys $resets] under the reset bound, then against their clocks with the bound lifted"

# worst path from each input and to each output
proc worst_end {side direction port} {
  set from [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst {}
  foreach end [find_timing_paths $from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set other [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
      set clock [get_property $end [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
      # a path delay that ends on a pin blocked by a constant has no clock
      set worst [list $slack [$end check_role] [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}] [get_full_name $other]]
    }
  }
  return $worst
}

# whether the worst setup paths from a port are timed by a path delay
proc under_bound {port} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  expr {[llength $ends] && 0 ni [lmap end $ends {$end is_path_delay}]}
}

foreach port [dict keys $resets] {
  if {![under_bound $port]} {
    error "model check: $view at $corner: the constraints put no bound on $port"
  }
}

set clocks [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clocks} {
    continue
  }
  incr ports
  set direction [get_property $port direction]
  foreach side {max min} {
    set worst [worst_end $side $direction $port]
    if {[llength $worst]} {
      set check [expr {$side eq "max" && [dict exists $resets $name] ? "bound" : $side}]
      puts $out [format "figure\t%s\t%s\t%s\t%.3f\t%s\t%s\t%s" $name $direction $check {*}$worst]
    }
  }
}
puts $out "ports\t$ports"

# reset pins against their clocks, as a recovery check at the synchronizers
foreach port [dict keys $resets] {
  unset_path_exceptions -setup -from [get_ports $port]
}
foreach port [dict keys $resets] {
  if {[under_bound $port]} {
    error "model check: $view at $corner: $port is still under a path delay"
  }
  set worst [worst_end max input $port]
  if {[llength $worst]} {
    puts $out [format "figure\t%s\tinput\trecovery\t%.3f\t%s\t%s\t%s" $port {*}$worst]
  }
}

puts $out [format "end\t%.1f" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $out
file rename -force $::env(MODEL_CHECK_OUT).part $::env(MODEL_CHECK_OUT)
