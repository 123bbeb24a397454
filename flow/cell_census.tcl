# cell census of a saved stage: one line per standard cell that the layout steps added, with its kind
# (by the name that the step gave it) and where it sits (by the pins that its output reaches through
# other added cells, and by the cell that drives its input through them); synthesized cells, taps,
# fill and macros are counted by kind only. Read by scripts/cell_census.py.
# inputs: STAGE_ODB (a file under RESULTS_DIR), CENSUS_FILE
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
set block [ord::get_db_block]

proc added_kind {name} {
  foreach {pattern kind} {
    rebuffer* setup_buffer split* setup_buffer clone* setup_clone remap* setup_logic
    hold* hold load_slew* transition unbuffer* transition wire* transition max_cap* transition max_length* transition
    clkbuf* clock clkload* clock clone_clk* clock input* port output* port
  } {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return ""
}

proc base_kind {inst} {
  set master [$inst getMaster]
  set mname [$master getName]
  if {[$master getType] eq "BLOCK"} { return macro }
  if {[string match TAPCELL* $mname]} { return tap }
  if {[string match FILLER* $mname] || [string match DECAP* $mname]} { return fill }
  return ""
}

# unit of an instance or net name: its first hierarchy level, if it has one
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} {
    return $unit
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# units of the registers and macros that a net reaches within a few levels of unnamed logic
set ::cone_units [dict create]
proc cone_units {net} {
  set key [$net getName]
  if {[dict exists $::cone_units $key]} {
    return [dict get $::cone_units $key]
  }
  set units {}
  set frontier [list $net]
  set seen 0
  for {set level 0} {$level < 8 && [llength $frontier] && [llength $units] == 0 && $seen < 400} {incr level} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} { continue }
        incr seen
        set unit [unit_of [[$iterm getInst] getName]]
        if {$unit ne ""} {
          if {$unit ni $units} { lappend units $unit }
          continue
        }
        set output [output_net [$iterm getInst]]
        if {$output ne ""} { lappend next $output }
      }
    }
    set frontier $next
  }
  dict set ::cone_units $key $units
  return $units
}

# the pins that a net reaches through added cells: port, macro input, scan input, register data,
# clock pin, or logic, each with the unit of its instance
proc reach {net depth} {
  set out {}
  if {$depth > 60} { return $out }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend out [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[added_kind $name] ne "" && ![string match clkbuf* $name]} {
      set next [output_net $inst]
      if {$next ne ""} {
        lappend out {*}[reach $next [expr {$depth + 1}]]
      }
      continue
    }
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master getType] eq "BLOCK"} {
      lappend out [list macro_in $name]
    } elseif {[string match SDF* [$master getName]] && $pin eq "SI"} {
      lappend out [list scan_in $name]
    } elseif {[string match SDF* [$master getName]] && $pin eq "SE"} {
      lappend out [list scan_enable $name]
    } elseif {[regexp {^(SDF|DFF|ASYNC)} [$master getName]] && $pin eq "D"} {
      lappend out [list reg_d $name]
    } elseif {$pin eq "CLK"} {
      lappend out [list clock_pin $name]
    } elseif {[unit_of $name] ne ""} {
      lappend out [list logic $name]
    } else {
      set output [output_net $inst]
      set units [expr {$output eq "" ? {} : [cone_units $output]}]
      if {[llength $units] == 0} {
        lappend out [list logic ""]
      }
      foreach unit $units {
        lappend out [list logic $unit.cone]
      }
    }
  }
  return $out
}

# the first cell ahead of an added cell that no step added, or the port
proc source_of {inst} {
  for {set depth 0} {$depth < 60} {incr depth} {
    set net [input_net $inst]
    if {$net eq ""} { return [list none ""] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [list none ""] }
    if {[added_kind [$driver getName]] eq "" || [string match clkbuf* [$driver getName]]} {
      set master [$driver getMaster]
      if {[$master getType] eq "BLOCK"} {
        return [list macro_out [$driver getName]]
      }
      if {[regexp {^(SDF|DFF|ASYNC)} [$master getName]]} {
        return [list register [$driver getName]]
      }
      return [list logic [$driver getName]]
    }
    set inst $driver
  }
  return [list none ""]
}

set fh [open $::env(CENSUS_FILE) w]
puts $fh "# stage $::env(STAGE_ODB): kind master source_type source_unit sink_types sink_units fanout"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kind [base_kind $inst]
  if {$kind ne ""} {
    puts $fh "$kind [[$inst getMaster] getName] - - - - 0"
    continue
  }
  set kind [added_kind $name]
  if {$kind eq ""} {
    puts $fh "synthesis [[$inst getMaster] getName] - - - - 0"
    continue
  }
  lassign [source_of $inst] source_type source_name
  set net [output_net $inst]
  set sinks {}
  if {$net ne ""} {
    set sinks [reach $net 0]
  }
  set types {}
  set units {}
  foreach sink $sinks {
    lassign $sink type sname
    dict incr types $type
    set unit [unit_of $sname]
    if {$unit ne ""} { dict incr units $unit }
  }
  set type_text [join [lsort [dict keys $types]] ,]
  set unit_text [join [lsort [dict keys $units]] ,]
  foreach t {type_text unit_text} {
    if {[set $t] eq ""} { set $t - }
  }
  set source_unit [unit_of $source_name]
  if {$source_unit eq ""} { set source_unit - }
  puts $fh "$kind [[$inst getMaster] getName] $source_type $source_unit $type_text $unit_text [llength $sinks]"
}
close $fh
puts "census: [$block getName] $::env(STAGE_ODB) written to $::env(CENSUS_FILE)"
