# repeater trees of a routed stage, one line per driver whose net reaches its sinks through buffers or
# inverters that the layout added, read by scripts/bus_census.py
# inputs: STAGE_ODB, STAGE_SDC, BUS_CENSUS_FILE, BUS_CENSUS_SPEF (empty: extract into BUS_CENSUS_EXTRACTED),
# BUS_CENSUS_NETS (0 for every tree)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock milliseconds]

# data transition limit of the constraints
set limit ""
set sdc [open $::env(RESULTS_DIR)/$::env(STAGE_SDC)]
while {[gets $sdc line] >= 0} {
  regexp {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> limit
}
close $sdc
if {$limit eq ""} {
  error "bus census: no set_max_transition on the design in $::env(STAGE_SDC)"
}

# kinds of added cells and units, as the cell census names them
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

# a repeater is an added cell of one signal input that is no clock cell; restructured logic ends a tree
set ::repeater [dict create]
proc repeater_kind {inst} {
  set name [$inst getName]
  if {[dict exists $::repeater $name]} {
    return [dict get $::repeater $name]
  }
  set kind [added_kind $name]
  if {$kind ne "" && $kind ne "clock"} {
    set inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { incr inputs }
    }
    if {$inputs != 1} { set kind "" }
  } else {
    set kind ""
  }
  dict set ::repeater $name $kind
  return $kind
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# a name without bit indices and without the register suffix of synthesis; empty if synthesis left it unnamed
proc stripped {name} {
  set name [plain $name]
  if {[regexp {^_[0-9]+_$} $name] || [regexp {^net[0-9]+$} $name] || [added_kind $name] ne ""} {
    return ""
  }
  regsub {\$.*$} $name "" name
  regsub -all {\[[0-9]+\]} $name "" name
  return $name
}

# bus of a tree: the driver's net, else the driver (a register names its own output), else the sink pin
# most of its named sinks share, else the units that its unnamed sinks feed
proc bus_name {net driver sink units} {
  foreach name [list [$net getName] $driver] {
    set name [stripped $name]
    if {$name ne ""} {
      return $name
    }
  }
  if {$sink ne "-"} {
    return "->$sink"
  }
  return "->$units:logic"
}

# sink type and units of a pin that ends a tree, as the cell census sorts them
proc sink_of {iterm} {
  set inst [$iterm getInst]
  set name [$inst getName]
  set master [$inst getMaster]
  set mname [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master getType] eq "BLOCK"} {
    return [list macro_in [unit_of $name]]
  }
  if {[string match SDF* $mname] && $pin eq "SI"} {
    return [list scan_in [unit_of $name]]
  }
  if {[string match SDF* $mname] && $pin eq "SE"} {
    return [list scan_enable [unit_of $name]]
  }
  if {[regexp {^(SDF|DFF|ASYNC)} $mname] && $pin eq "D"} {
    return [list reg_d [unit_of $name]]
  }
  if {$pin eq "CLK" || [added_kind $name] eq "clock"} {
    return [list clock_pin [unit_of $name]]
  }
  if {[unit_of $name] ne ""} {
    return [list logic [unit_of $name]]
  }
  set output [output_net $inst]
  return [list logic [expr {$output eq "" ? {} : [cone_units $output]}]]
}

proc source_of {inst} {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} { return macro_out }
  if {[added_kind [$inst getName]] eq "" && [regexp {^(SDF|DFF|ASYNC)} [$master getName]]} { return register }
  return logic
}

# routed length by layer, in database units, from the wire's paths
proc add_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr ::unrouted
    return
  }
  set decoder $::decoder
  $decoder begin $wire
  set layer ""
  set have_point 0
  set virtual 0
  set total 0
  set patches 0
  while {1} {
    set op [$decoder next]
    if {$op == $::op_point || $op == $::op_point_ext} {
      lassign [$decoder getPoint] x y
      if {$have_point && !$virtual} {
        set length [expr {abs($x - $px) + abs($y - $py)}]
        dict incr ::lengths $layer $length
        incr total $length
      }
      set px $x
      set py $y
      set have_point 1
    } elseif {$op == $::op_via || $op == $::op_tech_via} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $::op_path} {
      set layer [[$decoder getLayer] getName]
      set have_point 0
      set virtual 0
    } elseif {$op == $::op_junction || $op == $::op_short || $op == $::op_vwire} {
      set layer [[$decoder getLayer] getName]
      lassign [$decoder getPoint] px py
      set have_point 1
      set virtual [expr {$op == $::op_vwire}]
    } elseif {$op == $::op_rect} {
      lassign [$decoder getRect] x0 y0 x1 y1
      incr patches [expr {abs(abs($x1 - $x0) - abs($y1 - $y0))}]
    } elseif {$op == $::op_end} {
      break
    }
  }

  # the database's own length of a wire also counts the router's patches, as their long side less
  # their short side, which the routed length leaves out
  if {$total + $patches != [$wire getLength]} {
    error "bus census: [$net getName] decodes to $total and $patches of patches, not [$wire getLength] database units"
  }
}
set decoder [odb::dbWireDecoder]
foreach {var op} {op_path PATH op_junction JUNCTION op_short SHORT op_vwire VWIRE op_point POINT op_point_ext POINT_EXT
                  op_via VIA op_tech_via TECH_VIA op_rect RECT op_end END_DECODE} {
  set ::$var [set odb::dbWireDecoder_$op]
}

proc location {object} {
  if {[string match *dbBTerm* $object]} {
    lassign [$object getFirstPinLocation] ok x y
  } else {
    lassign [$object getAvgXY] ok x y
  }
  if {!$ok} {
    error "bus census: no location for [$object getName]"
  }
  return [list $x $y]
}

# bus, sinks, span, routed length by layer and repeaters by kind of the tree from a driver's net,
# and the pins that end it
set kinds {setup_buffer setup_clone setup_logic transition hold port}
proc tree {net driver driver_object} {
  set ::lengths [dict create]
  set counts [dict create]
  foreach kind $::kinds { dict set counts $kind 0 }
  set sink_types [dict create]
  set sink_units [dict create]
  set sink_names [dict create]
  set pins {}
  lassign [location $driver_object] x y
  set box [list $x $y $x $y]
  set frontier [list $net]
  while {[llength $frontier]} {
    set current [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    add_wire $current
    set ends {}
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set kind [repeater_kind $inst]
      if {$kind ne ""} {
        dict incr counts $kind
        set next [output_net $inst]
        if {$next ne ""} { lappend frontier $next }
        continue
      }
      lassign [sink_of $iterm] type units
      lappend ends $iterm
      lappend pins [list pin $iterm]
      set name [stripped [$inst getName]]
      if {$name ne ""} {
        dict incr sink_names $name/[regsub -all {\[[0-9]+\]} [[$iterm getMTerm] getName] ""]
      }
      dict incr sink_types $type
      foreach unit $units { dict set sink_units $unit 1 }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends $bterm
        lappend pins [list port [$bterm getName]]
        dict incr sink_types port
        dict incr sink_names [stripped [$bterm getName]]
      }
    }
    foreach end $ends {
      lassign [location $end] x y
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  lassign $box x0 y0 x1 y1
  set span [expr {double($x1 - $x0 + $y1 - $y0) / $::dbu}]
  set types [join [lmap type [lsort [dict keys $sink_types]] {string cat $type : [dict get $sink_types $type]}] ,]
  set units [join [lsort [dict keys $sink_units]] ,]
  set wires [lmap layer {M1 M2 M3 M4 M5 M6 M7} {
    format %.2f [expr {double([expr {[dict exists $::lengths $layer] ? [dict get $::lengths $layer] : 0}]) / $::dbu}]
  }]
  foreach layer [dict keys $::lengths] {
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
      error "bus census: [$net getName] has wire on $layer"
    }
  }
  set sink -
  if {[dict size $sink_names]} {
    set sink [lindex [lsort -stride 2 -index 1 -integer -decreasing $sink_names] 0]
  }
  set units [expr {$units eq "" ? "-" : $units}]
  return [list [bus_name $net $driver $sink $units] $sink [expr {$types eq "" ? "-" : $types}] $units [llength $pins] \
    [format %.2f $span] {*}$wires {*}[lmap kind $::kinds {dict get $counts $kind}] $pins]
}

proc has_repeater {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [repeater_kind [$iterm getInst]] ne ""} {
      return 1
    }
  }
  return 0
}

# trees of every driver: cell outputs that no repeater drives, then input ports
set limit_trees $::env(BUS_CENSUS_NETS)
set trees {}
set ::unrouted 0
foreach inst [$block getInsts] {
  if {[repeater_kind $inst] ne "" || [added_kind [$inst getName]] eq "clock"} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![has_repeater $net]} { continue }
    set unit [unit_of [$inst getName]]
    set driver [plain [$inst getName]]
    lappend trees [list [plain [$net getName]] $driver/[[$iterm getMTerm] getName] \
      [source_of $inst] [expr {$unit eq "" ? "-" : $unit}] {*}[tree $net $driver $iterm]]
  }
  if {$limit_trees > 0 && [llength $trees] >= $limit_trees} { break }
}
foreach bterm [$block getBTerms] {
  if {$limit_trees > 0 && [llength $trees] >= $limit_trees} { break }
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![has_repeater $net]} {
    continue
  }
  lappend trees [list [plain [$net getName]] [$bterm getName] port - {*}[tree $net [$bterm getName] $bterm]]
}
if {$::unrouted} {
  error "bus census: $::unrouted nets of the trees have no routed wire"
}
puts "bus census: [llength $trees] trees in [expr {([clock milliseconds] - $started) / 1000}] s"

# parasitics at the slow corner, read or extracted; extraction comes after the wires are decoded,
# since it drops the router's patches
if {$::env(BUS_CENSUS_SPEF) ne ""} {
  read_spef $::env(BUS_CENSUS_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(BUS_CENSUS_EXTRACTED)
  read_spef $::env(BUS_CENSUS_EXTRACTED)
}

# parasitics of another layout leave nets unannotated; only drivers without loads may lack them
sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $report \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} { continue }
  if {[regexp {^(.+)/([^/]+)$} $line -> name pin]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [plain $name]]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
      error "bus census: unannotated driver $line not in the database"
    }
    set net [$iterm getNet]
  } else {
    set bterm [$block findBTerm $line]
    if {$bterm eq "NULL"} {
      error "bus census: unannotated driver $line not in the database"
    }
    set net [$bterm getNet]
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {[incr unannotated] <= 20} {
      puts "bus census: no parasitics on [$net getName], driven by $line"
    }
  }
}
if {$unannotated} {
  error "bus census: $unannotated nets with loads have no parasitics"
}

# worst transition over the pins that end each tree
proc worst_slew {pins} {
  set worst 0.0
  foreach item $pins {
    lassign $item type object
    if {$type eq "pin"} {
      set pin [sta::db_to_sta_pin $object]
    } else {
      set pin [sta::get_port_pin [get_ports $object]]
    }
    set slew [sta::pin_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "bus census: no transition at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

set out [open $::env(BUS_CENSUS_FILE).part w]
puts $out "# $::env(STAGE_ODB) limit $limit ps: net driver source_type source_unit bus sink sink_types sink_units sinks\
span_um M1 M2 M3 M4 M5 M6 M7 [join $::kinds " "] worst_slew_ps margin_ps"
foreach tree $trees {
  set worst [worst_slew [lindex $tree end]]
  puts $out "[join [lrange $tree 0 end-1] " "] [format %.2f $worst] [format %.2f [expr {$limit - $worst}]]"
}
close $out
file rename -force $::env(BUS_CENSUS_FILE).part $::env(BUS_CENSUS_FILE)
puts "bus census: [llength $trees] trees of $::env(STAGE_ODB) written to $::env(BUS_CENSUS_FILE)\
in [expr {([clock milliseconds] - $started) / 1000}] s"
