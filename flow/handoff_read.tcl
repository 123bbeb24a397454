read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_lef $::env(HANDOFF_DIR)/ncd.lef

set corners $::env(HANDOFF_MODEL_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(HANDOFF_DIR)/ncd_$corner.lib
}
read_verilog $::env(HANDOFF_WRAPPER)
link_design ncd_wrapper

# abstract
set master [[ord::get_db] findMaster ncd]
if { $master eq "NULL" || [$master getType] ne "BLOCK" } {
  error "handoff read: ncd.lef has no block ncd"
}
foreach {supply use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $supply]
  if { $mterm eq "NULL" || [$mterm getSigType] ne $use } {
    error "handoff read: ncd.lef has no $use pin $supply"
  }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  foreach layer {M8 M9} {
    if { $layer ni $layers } {
      error "handoff read: $supply has no pin shape on $layer"
    }
  }
}

set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if { $layer ni $blocked } {
    error "handoff read: ncd.lef has no obstruction on $layer"
  }
}
foreach layer {M8 M9} {
  if { $layer in $blocked } {
    error "handoff read: ncd.lef blocks $layer over its supply pins"
  }
}

# signal pins on the edges
set width [$master getWidth]
set height [$master getHeight]
set lef_pins {}
set pin_layers {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  set on_edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr pin_layers [[$box getTechLayer] getName]
      if { [$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height } {
        set on_edge 1
      }
    }
  }
  if { !$on_edge } {
    error "handoff read: pin [$mterm getName] of ncd.lef is not on an edge"
  }
}

# pins of the abstract against those of each model
foreach corner $corners {
  set lib_pins {}
  foreach pin [get_lib_pins ncd_$corner/ncd/*] {
    dict set lib_pins [get_property $pin name] [get_property $pin direction]
  }
  dict for {name direction} $lef_pins {
    if { ![dict exists $lib_pins $name] } {
      error "handoff read: ncd_$corner.lib has no pin $name"
    }
    if { [dict get $lib_pins $name] ne $direction } {
      error "handoff read: $name is $direction in ncd.lef, [dict get $lib_pins $name] in ncd_$corner.lib"
    }
  }
  if { [dict size $lib_pins] != [dict size $lef_pins] } {
    error "handoff read: ncd_$corner.lib has [dict size $lib_pins] pins, ncd.lef [dict size $lef_pins]"
  }
}
set linked [llength [get_pins u_ncd/*]]
if { $linked != [dict size $lef_pins] } {
  error "handoff read: u_ncd links $linked pins of [dict size $lef_pins]"
}

puts "handoff read ok: ncd.lef with [join [lmap corner $corners { string cat ncd_$corner.lib }] { and }]\
  linked as u_ncd in ncd_wrapper, [ord::dbu_to_microns $width] x [ord::dbu_to_microns $height] um,\
  $linked signal pins on the edges ([lsort -stride 2 -index 0 $pin_layers]), VDD and VSS on M8 and M9"
