# the kit's own liberty warning 1212, which the platform also silences
suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

proc fail_on_messages { view messages } {
  puts -nonewline $messages
  if { [regexp -line {^(Warning|Error).*$} $messages found] } {
    puts "handoff read: $view gave '$found'"
    exit 1
  }
}

set netlist [file tail $::env(HANDOFF_NETLIST)]
sta::with_output_to_variable messages {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design ncd
}
fail_on_messages $netlist $messages

# constraints
if { [info exists ::env(HANDOFF_SDC)] } {
  set view [file tail $::env(HANDOFF_SDC)]
  sta::with_output_to_variable messages { read_sdc $::env(HANDOFF_SDC) }
  fail_on_messages $view $messages
  puts "handoff read ok: $view on $netlist, [llength [all_clocks]] clocks, no unmatched object"
}

# parasitics
# a driver whose net has no load carries no wire, so extraction has nothing for it
if { [info exists ::env(HANDOFF_SPEF)] } {
  set view [file tail $::env(HANDOFF_SPEF)]
  sta::with_output_to_variable messages { read_spef $::env(HANDOFF_SPEF) }
  fail_on_messages $view $messages
  sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set loadless 0
  set missing {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if { $name eq "" || [string match "Found *" $name] } {
      continue
    }
    set driver [get_pins -quiet $name]
    if { $driver eq "" } {
      set driver [get_ports -quiet $name]
    }
    set net ""
    if { $driver ne "" } {
      set net [get_nets -quiet -of_objects $driver]
    }
    set loads {}
    if { $net ne "" && $net ne "NULL" } {
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if { $driver ne "" && [llength $loads] == 0 } {
      incr loadless
    } else {
      lappend missing $name
    }
  }
  if { [llength $missing] } {
    puts "handoff read: $view leaves [llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
    exit 1
  }
  puts "handoff read ok: $view on $netlist, 0 unannotated drivers with loads\
    ($loadless drivers without loads have no wire)"
}
