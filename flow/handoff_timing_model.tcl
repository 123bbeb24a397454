source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# the model's checks carry the derates of the constraints, but its clock-to-output arcs do not,
# so a top must set the same cell derates to time those arcs as flat timing does
write_timing_model -library_name ncd_$::env(HANDOFF_CORNER) -cell_name ncd $::env(HANDOFF_LIB)

# input transitions of the setup table that the model gives a port
proc table_transitions {text port} {
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    error "timing model: no pin $port in the written model"
  }
  set next [string first "pin(" $text [expr {$start + 1}]]
  if {![regexp -start $start -indices {rise_constraint\((\w+)\)} $text found name]
      || ($next >= 0 && [lindex $found 0] > $next)} {
    error "timing model: pin $port has no setup table"
  }
  set template [string range $text {*}$name]
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{([^\}]*)\}}]
  if {![regexp $pattern $text -> body]
      || ![regexp {variable_2 : constrained_pin_transition;} $body]
      || ![regexp {index_2\("([^"]*)"\)} $body -> values]} {
    error "timing model: template $template of pin $port has no constrained pin transition"
  }
  return [split $values ,]
}

# reset requirement under the reset bound
# the written checks of the reset pins count from the clock at the port, so they fall short of the bound, which
# ignores clock latency, by the insertion delay. The flat requirement (arrival plus recovery, or arrival at a pin
# that a constant blocks) is measured for both edges at every transition of the table for scripts/raise_reset_checks.py
set model [open $::env(HANDOFF_LIB)]
set text [read $model]
close $model
set out [open $::env(HANDOFF_RESET_FIGURES).part w]
puts $out "corner\t$::env(HANDOFF_CORNER)"
foreach port $::env(HANDOFF_RESETS) {
  foreach transition [table_transitions $text $port] {
    set_input_transition $transition [get_ports $port]
    foreach edge {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        if {![$end is_path_delay]} {
          error "timing model: $port ($edge) reaches [get_full_name [$end pin]] outside the reset bound"
        }
        set need [expr {([$end data_arrival_time] + [$end margin]) * 1e12}]
        if {![llength $worst] || $need > [lindex $worst 0]} {
          set worst [list $need [get_full_name [$end pin]]]
        }
      }
      if {![llength $worst]} {
        error "timing model: no path from $port ($edge) under the reset bound"
      }
      puts $out [format "figure\t%s\t%s\t%s\t%.4f\t%s" $port $edge $transition {*}$worst]
    }
  }
}
puts $out "end"
close $out
file rename -force $::env(HANDOFF_RESET_FIGURES).part $::env(HANDOFF_RESET_FIGURES)
