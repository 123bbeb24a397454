# macro placement and register boxes
# all coordinates in um from the core's lower left corner

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# geometry of the plan
set channel 10.0
set street_vertical 20.0
set ram_wide_w 33.25
set ram_wide_h 84.0
set ram_narrow_w 16.72
set ram_narrow_h 84.0
set ram_act_h 42.0
set regfile_w 8.36
set regfile_h 28.0
set tier_street [expr {($core_height - 3 * $ram_narrow_h) / 2.0}]
set west_group_w [expr {4 * $ram_narrow_w + 2 * $channel}]
set row_x [expr {$west_group_w + $street_vertical}]
set row_w [expr {8 * $ram_wide_w + 4 * $channel}]
set east_x [expr {$row_x + $row_w + $street_vertical}]
set band_y0 $ram_wide_h
set band_y1 [expr {$core_height - $ram_wide_h}]

# first number in an instance name, the wrapper's index
proc macro_index {name} {
  if {[regexp {\[(\d+)\\?\]} $name -> index]} {
    return $index
  }
  if {[regexp {_(\d+)(\D*)$} $name -> index]} {
    return $index
  }
  return 0
}

proc sorted_macros {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    lappend found [list [macro_index [$inst getName]] [$inst getName]]
  }
  set names {}
  foreach item [lsort -integer -index 0 $found] {
    lappend names [lindex $item 1]
  }
  return $names
}

proc put {name x y orientation} {
  global core_x core_y
  place_macro -macro_name $name -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] -orientation $orientation
}

set weights [sorted_macros *weight* fakeram7_256x256]
set states [sorted_macros *state* fakeram7_256x256]
set codebooks [sorted_macros * fakeram_256x128]
set activations [sorted_macros * fakeram_256x64]
set regfiles [sorted_macros * fakeregfile_64x64]
if {[llength $weights] != 16 || [llength $states] != 8 || [llength $codebooks] != 12 || [llength $activations] != 4 || [llength $regfiles] != 1} {
  error "floorplan: expected 16+8+12+4+1 macros, found [llength $weights]+[llength $states]+[llength $codebooks]+[llength $activations]+[llength $regfiles]"
}

# weight rows
# pins sit on the macro's west edge with clock and address at its top in R0, so the macros of a channel face
# each other and every clock pin faces the band
for {set slot 0} {$slot < 8} {incr slot} {
  set pair_channel [expr {$slot / 2}]
  set x [expr {$row_x + $pair_channel * (2 * $ram_wide_w + $channel)}]
  if {$slot % 2} {
    set x [expr {$x + $ram_wide_w + $channel}]
  }
  set north [lindex $weights [expr {2 * $slot}]]
  set south [lindex $weights [expr {2 * $slot + 1}]]
  if {$slot % 2} {
    put $south $x 0 R0
    put $north $x $band_y1 MX
  } else {
    put $south $x 0 MY
    put $north $x $band_y1 R180
  }
}

# codebooks, west end: three tiers of two facing pairs, pins toward the nearest street
set codebook_boxes {}
set tier_y [list 0 [expr {$ram_narrow_h + $tier_street}] [expr {$core_height - $ram_narrow_h}]]
for {set index 0} {$index < 12} {incr index} {
  set tier [expr {$index / 4}]
  set column [expr {$index % 4}]
  set x [expr {($column / 2) * (2 * $ram_narrow_w + $channel)}]
  if {$column % 2} {
    set x [expr {$x + $ram_narrow_w + $channel}]
  }
  set y [lindex $tier_y $tier]
  set faces_down [expr {$tier == 2}]
  if {$column % 2} {
    set orientation [expr {$faces_down ? "MX" : "R0"}]
  } else {
    set orientation [expr {$faces_down ? "R180" : "MY"}]
  }
  put [lindex $codebooks $index] $x $y $orientation
  # select boxes stay inside the core
  if {$faces_down} {
    lappend codebook_boxes $index [list [expr {max(0.0, $x - 4)}] [expr {$y - 14}] [expr {$x + $ram_narrow_w + 4}] [expr {$y - 2}]]
  } else {
    lappend codebook_boxes $index [list [expr {max(0.0, $x - 4)}] [expr {$y + $ram_narrow_h + 2}] [expr {$x + $ram_narrow_w + 4}] [expr {$y + $ram_narrow_h + 14}]]
  }
}

# state memory, east end: three tiers of one facing pair, the last pair at the east end of the band
set state_boxes {}
for {set index 0} {$index < 8} {incr index} {
  set tier [expr {$index / 2}]
  set column [expr {$index % 2}]
  if {$tier < 3} {
    set x [expr {$east_x + $column * ($ram_wide_w + $channel)}]
    set y [lindex $tier_y $tier]
    set faces_down [expr {$tier == 2}]
  } else {
    set x [expr {$row_x + $row_w - 2 * $ram_wide_w - $channel + $column * ($ram_wide_w + $channel)}]
    set y [expr {($core_height - $ram_wide_h) / 2.0}]
    set faces_down 0
  }
  if {$column} {
    set orientation [expr {$faces_down ? "MX" : "R0"}]
  } else {
    set orientation [expr {$faces_down ? "R180" : "MY"}]
  }
  put [lindex $states $index] $x $y $orientation
  if {$column == 0} {
    set x1 [expr {$x + 2 * $ram_wide_w + $channel}]
    if {$faces_down} {
      lappend state_boxes [expr {$index / 2}] [list $x [expr {$y - 14}] $x1 [expr {$y - 2}]]
    } else {
      lappend state_boxes [expr {$index / 2}] [list $x [expr {$y + $ram_wide_h + 2}] $x1 [expr {$y + $ram_wide_h + 14}]]
    }
  }
}

# activation buffers at the centre of the band, two facing pairs
set act_x [expr {$row_x + $row_w / 2.0 - $ram_narrow_w - $channel / 2.0}]
# the two tiers stand 4 um apart, because abutting pin edges short on M4
set act_gap 4.0
set act_y [expr {$core_height / 2.0 - $ram_act_h - $act_gap / 2.0}]
for {set index 0} {$index < 4} {incr index} {
  set column [expr {$index % 2}]
  set y [expr {$act_y + ($index / 2) * ($ram_act_h + $act_gap)}]
  set x [expr {$act_x + $column * ($ram_narrow_w + $channel)}]
  put [lindex $activations $index] $x $y [expr {$column ? "R0" : "MY"}]
}

# pcm fifo at the east end, in the lower street of the state group, pins facing west.
# The 1 mW register file is the densest load of the die, so its centre stands about 20 um from the
# nearest bump of each rail (VDD at x = 475 um of the die, VSS at 500): at the core's east edge it was
# 36 um from the nearest VDD bump, and drew 3.59% of static drop there against 1.37% on VSS (r15)
set regfile_x [expr {483.0 - $core_x - $regfile_w / 2.0}]
put [lindex $regfiles 0] $regfile_x [expr {$ram_wide_h + ($tier_street - $regfile_h) / 2.0}] R0

# pair registers at the band edge below their channel
# the 2:1 between facing macros is registered within reach of the macro pins, so each channel's pair
# registers and their selects are held to a box under that channel
proc box_region {name x0 y0 x1 y1} {
  global core_x core_y dbu
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region \
    [expr {round(($core_x + $x0) * $dbu)}] [expr {round(($core_y + $y0) * $dbu)}] \
    [expr {round(($core_x + $x1) * $dbu)}] [expr {round(($core_y + $y1) * $dbu)}]
  $region setRegionType INCLUSIVE
  return [odb::dbGroup_create $region $name]
}

set half_lanes 32
set pair_groups {}
for {set pair_channel 0} {$pair_channel < 4} {incr pair_channel} {
  set centre [expr {$row_x + $pair_channel * (2 * $ram_wide_w + $channel) + $ram_wide_w + $channel / 2.0}]
  set x0 [expr {$centre - 22}]
  set x1 [expr {$centre + 22}]
  dict set pair_groups north,$pair_channel [box_region pair_north_$pair_channel $x0 [expr {$band_y1 - 16}] $x1 [expr {$band_y1 - 2}]]
  dict set pair_groups south,$pair_channel [box_region pair_south_$pair_channel $x0 [expr {$band_y0 + 2}] $x1 [expr {$band_y0 + 16}]]
}

set members 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_weight_read\.gen_lane\\?\[(\d+)\\?\]\.pair_(lane|select)\\?\[(\d)\\?\]} [$inst getName] -> lane kind pair_channel]} {
    continue
  }
  set side [expr {$lane < $half_lanes ? "north" : "south"}]
  [dict get $pair_groups $side,$pair_channel] addInst $inst
  incr members
}
puts "floorplan: $members pair registers held below their channels"

# codebook byte selects in the street at each macro's pin end
# only one byte a macro crosses the street to the gather arithmetic, so its select and register stay beside the macro
set codebook_groups {}
foreach {index box} $codebook_boxes {
  dict set codebook_groups $index [box_region codebook_select_$index {*}$box]
}
set members 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_codebook\.macro_(byte|select)\\?\[(\d+)\\?\]} [$inst getName] -> kind index]} {
    continue
  }
  [dict get $codebook_groups $index] addInst $inst
  incr members
}
puts "floorplan: $members codebook select registers held beside their macros"

# activation write queue and control port in the street above the activation macros, at their clock end
set activation_group [box_region activation_port [expr {$act_x - 8}] [expr {$act_y + 2 * $ram_act_h + $act_gap + 2}] [expr {$act_x + 2 * $ram_narrow_w + $channel + 8}] [expr {$act_y + 2 * $ram_act_h + $act_gap + 14}]]
set members 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_activation\.(queue|control)_} [$inst getName]]} {
    continue
  }
  $activation_group addInst $inst
  incr members
}
puts "floorplan: $members activation port registers held above their macros"

# state memory pair registers in the street at each pair's clock end
set state_groups {}
foreach {pair box} $state_boxes {
  dict set state_groups $pair [box_region state_pair_$pair {*}$box]
}
set members 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_state_memory\.pair_(word|select)\\?\[(\d+)\\?\]} [$inst getName] -> kind pair]} {
    continue
  }
  [dict get $state_groups $pair] addInst $inst
  incr members
}
puts "floorplan: $members state memory pair registers held beside their macros"

# frame input registers at the west pins, because the port budgets leave under half the period inside
# the middle of the upper west street, between the codebook select boxes above and below it
set frame_group [box_region frame_port 2 [expr {$core_height - $ram_narrow_h - $tier_street + 16}] 44 [expr {$core_height - $ram_narrow_h - 16}]]
set members 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_frame_in\.(ready|beat_)} [$inst getName]]} {
    continue
  }
  $frame_group addInst $inst
  incr members
}
puts "floorplan: $members frame input registers held at the west pins"
