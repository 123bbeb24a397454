# derated slack of a final layout for one mode and corner, by path group, as rows for scripts/timing_summary.py

set started [clock milliseconds]
set mode $::env(SUMMARY_MODE)
set corner $::env(SUMMARY_CORNER)
set out [open $::env(SUMMARY_OUT).part w]
puts $out "session\t$mode\t$corner"

# corner libraries
# the flow's list for the corner, cells in each flavour and each macro's only, typical, view
if {![llength $::env(SUMMARY_LIBRARIES)]} {
  error "timing_summary: no libraries for corner $corner"
}
foreach lib $::env(SUMMARY_LIBRARIES) {
  read_liberty $lib
  puts $out "library\t[file tail $lib]"
}

# layout and parasitics
read_db $::env(SUMMARY_ODB)
read_spef $::env(SUMMARY_SPEF)
puts $out "input\tlayout\t$::env(SUMMARY_ODB)"
puts $out "input\tparasitics\t$::env(SUMMARY_SPEF)"
puts $out "input\tconstraints\t$::env(SUMMARY_SDC)"

# constraints
# the constraints take their mode's case analysis from SIGNOFF_MODE, and propagate the clocks once the tree is built
proc object_names {word} {
  set names {}
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_\w+$} $item] || [catch {get_name $item} name]} {
      return $word
    }
    lappend names $name
  }
  return "{$names}"
}
proc record_constraint {command operation} {
  puts $::out "constraint\t[join [lmap word $command {object_names $word}]]"
}
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(NCD_MODE)
set ::clock_tree_built 1
set recorded {create_clock set_clock_uncertainty set_timing_derate set_max_transition}
foreach command $recorded {
  trace add execution $command enter record_constraint
}
source $::env(SUMMARY_SDC)
foreach command $recorded {
  trace remove execution $command enter record_constraint
}

# analysis as at sign-off
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
set crpr [expr {$::sta_crpr_enabled ? "removed ($::sta_crpr_mode)" : "kept"}]
puts $out "setting\ton-chip variation, clock reconvergence pessimism $crpr, recovery, removal and clock gating checks on"
puts $out "setting\tpropagated clocks: [lmap clock [all_clocks] {expr {[get_property $clock propagated] ? [get_name $clock] : "[get_name $clock] (ideal)"}}]"

# path groups
# a group keeps the worst of its own paths at each endpoint, so an endpoint can stand in more than one group;
# paths from or to a macro make the macro group, recovery and removal checks the reset group, and "register"
# is any other inner end, clock gate enables and the ends of path delays included
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    # the database escapes the brackets in instance names and the timer does not
    dict set macro_names [string map {\\ {}} [$inst getName]] 1
  }
}
set macros [get_cells [dict keys $macro_names]]
set registers {}
foreach cell [all_registers] {
  if {![dict exists $macro_names [get_full_name $cell]]} {
    lappend registers $cell
  }
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
puts $out "setting\tpath groups: [llength $registers] registers, [llength $macros] macros, [llength $inputs] inputs, [llength $outputs] outputs"

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  if {[dict exists $::macro_names [get_full_name [get_property $pin instance]]]} {
    return macro
  }
  return register
}

proc worst_ends {side reset ends args} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$args] {
    if {([$end check_role] in {recovery removal}) != $reset || [pin_kind [get_property $end endpoint]] ni $ends} {
      continue
    }
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack [expr {[$end slack] * 1e12}]
    if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} {
      continue
    }
    dict set worst $endpoint [list $slack [get_full_name [get_property $end startpoint]] $endpoint]
  }
  return $worst
}

proc worse_of {first second} {
  dict for {endpoint found} $second {
    if {![dict exists $first $endpoint] || [lindex $found 0] < [lindex [dict get $first $endpoint] 0]} {
      dict set first $endpoint $found
    }
  }
  return $first
}

foreach {side check} {max setup min hold} {
  set anywhere {port macro register}
  set reset [worst_ends $side 1 $anywhere]
  set groups [dict create \
    all [worse_of [worst_ends $side 0 $anywhere] $reset] \
    reg2reg [worst_ends $side 0 register -from $registers] \
    in2reg [worst_ends $side 0 register -from $inputs] \
    reg2out [worst_ends $side 0 port -from $registers] \
    in2out [worst_ends $side 0 port -from $inputs] \
    macro [worse_of [worst_ends $side 0 $anywhere -from $macros] [worst_ends $side 0 macro]] \
    reset $reset]

  set grouped {}
  dict for {group worst} $groups {
    if {$group ne "all"} {
      set grouped [dict merge $grouped $worst]
    }
    set paths [lsort -real -index 0 [dict values $worst]]
    set violating 0
    set total 0.0
    foreach path $paths {
      if {[lindex $path 0] < 0} {
        incr violating
        set total [expr {$total + [lindex $path 0]}]
      }
    }
    set wns -
    if {[llength $paths]} {
      set wns [format %.3f [lindex $paths 0 0]]
    }
    puts $out [format "summary\t%s\t%s\t%d\t%d\t%s\t%.3f" $check $group [llength $paths] $violating $wns $total]
    set rank 0
    foreach path [lrange $paths 0 4] {
      puts $out [format "path\t%s\t%s\t%d\t%.3f\t%s\t%s" $check $group [incr rank] {*}$path]
    }
  }
  puts $out "ungrouped\t$check\t[expr {[dict size [dict get $groups all]] - [dict size $grouped]}]"
}

puts $out [format "end\t%.1f" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $out
file rename -force $::env(SUMMARY_OUT).part $::env(SUMMARY_OUT)
