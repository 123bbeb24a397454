# transitions of a final layout against the constraints' limits, for one mode and corner, as rows for
# scripts/clock_slew.py: every pin over its limit (70 ps on data, 45 ps on clock paths, or Liberty's where
# tighter), and every pin on a clock path with its transition, so that the worst clock pin is known even
# where none is over

set started [clock milliseconds]
set mode $::env(CLOCK_SLEW_MODE)
set corner $::env(CLOCK_SLEW_CORNER)
set out [open $::env(CLOCK_SLEW_OUT).part w]
puts $out "session\t$mode\t$corner"

if {![llength $::env(CLOCK_SLEW_LIBRARIES)]} {
  error "clock_slew: no libraries for corner $corner"
}
foreach lib $::env(CLOCK_SLEW_LIBRARIES) {
  read_liberty $lib
}
read_db $::env(CLOCK_SLEW_ODB)
read_spef $::env(CLOCK_SLEW_SPEF)
puts $out "input\tlayout\t$::env(CLOCK_SLEW_ODB)"
puts $out "input\tparasitics\t$::env(CLOCK_SLEW_SPEF)"

# the constraints take their mode's case analysis from SIGNOFF_MODE, and propagate the clocks once the
# tree is built; the limits they set are recorded
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(NCD_MODE)
set ::clock_tree_built 1
proc record_limit {command operation} {
  puts $::out "constraint\t[lrange $command 0 end-1]"
}
trace add execution set_max_transition enter record_limit
source $::env(CLOCK_SLEW_SDC)
trace remove execution set_max_transition enter record_limit
set_operating_conditions -analysis_type on_chip_variation

# pins over the limits that the constraints and libraries set
proc slew_rows {kind {below ""}} {
  set rows 0
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+\s+\(VIOLATED\)$} $line -> pin limit slew]} {
      if {$below ne "" && $limit >= $below} {
        continue
      }
      puts $::out "$kind\t$pin\t$limit\t$slew"
      incr rows
    } elseif {[regexp {VIOLATED} $line]} {
      error "clock_slew: unread line of the transition report: $line"
    }
  }
  return $rows
}
puts $out "over_count\t[slew_rows over]"

# every pin on a clock path: a clock-path limit below any transition lists them all, with their transitions
# (pins over the data limit are listed again under it, and left out here)
set_max_transition -clock_path 0.001 [all_clocks]
puts $out "clock_count\t[slew_rows clock 0.01]"

puts $out [format "end\t%.1f" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $out
file rename -force $::env(CLOCK_SLEW_OUT).part $::env(CLOCK_SLEW_OUT)
