source $::env(SCRIPTS_DIR)/load.tcl
load_design start.odb start.sdc
set_thread_count $::env(NUM_CORES)
# the cells that the flow's own stages leave out (weak, hold-only, scan and others), which load_design does
# not set: without them the stage's repairs chose HB1xp67 and xp-sized gates on the new paths
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_PATCH)
source $::env(ECO_CHAINS)
source $::env(PROJECT_DIR)/flow/routing_layers.tcl
global_route -start_incremental

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set added {}
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
# the start's cells, which the last-fix stage may not change
set start_list [open $::env(RESULTS_DIR)/eco1_start_cells.txt w]
puts $start_list [join [lsort [dict keys $start_insts]] \n]
close $start_list

proc eco_net { reference } {
  global block gate_output
  set fields [split $reference :]
  switch [lindex $fields 0] {
    new {
      return $gate_output([lindex $fields 1]:[lindex $fields 2])
    }
    net {
      set net [$block findNet [join [lrange $fields 1 end] :]]
    }
    pin {
      set inst [$block findInst [join [lrange $fields 1 end-1] :]]
      if { $inst == "NULL" } {
        error "eco: no instance for $reference"
      }
      set iterm [$inst findITerm [lindex $fields end]]
      set net [$iterm getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "eco1_net_[$inst getName]_[lindex $fields end]"]
        $iterm connect $net
      }
    }
    port {
      set net [[$block findBTerm [join [lrange $fields 1 end] :]] getNet]
    }
    default {
      error "eco: reference $reference"
    }
  }
  if { $net == "NULL" } {
    error "eco: no net for $reference"
  }
  return $net
}

# new registers, as scan flops of the same drive, and new clock gates as they are
foreach entry $eco_new_registers {
  lassign $entry name cell clock
  if { [string match "ICG*" $cell] } {
    # three times the drive of synthesis's gate, since the gate's net to its root buffer amid the registers
    # is a trunk of several um (ICGx1 gave 74 to 119 ps of transition on it at SS)
    set inst [odb::dbInst_create $block [$db findMaster ICGx3_ASAP7_75t_SL] $name]
    set net [odb::dbNet_create $block "eco1_gclk_$name"]
    $net setSigType CLOCK
    [$inst findITerm GCLK] connect $net
    lappend added $inst
    continue
  }
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive flavor
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "eco1_q_$name"]
  [$inst findITerm QN] connect $net
  lappend added $inst
}

# gates of the new cones, outputs first so that any order of inputs resolves
foreach entry $eco_gates {
  set name [lindex $entry 0]
  set inst [odb::dbInst_create $block [$db findMaster [lindex $entry 1]] $name]
  foreach {pin reference} [lrange $entry 2 end] {
    if { $reference == "out" } {
      set net [odb::dbNet_create $block "${name}_$pin"]
      [$inst findITerm $pin] connect $net
      set gate_output($name:$pin) $net
    }
  }
  lappend added $inst
}
foreach entry $eco_gates {
  set inst [$block findInst [lindex $entry 0]]
  foreach {pin reference} [lrange $entry 2 end] {
    if { $reference != "out" } {
      [$inst findITerm $pin] connect [eco_net $reference]
    }
  }
}

# the scan input after a net of a chain, through hold buffers: a flop's SI pin, or NULL for a scan output
proc eco_scan_next { net depth } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SI" && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]] } {
      return [list $net $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match "scan_out*" [$bterm getName]] } {
      return [list $net NULL]
    }
  }
  if { $depth < 16 } {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [$master getName]] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            set found [eco_scan_next [$output getNet] [expr { $depth + 1 }]]
            if { [lindex $found 0] != "NULL" } {
              return $found
            }
          }
        }
      }
    }
  }
  return [list NULL NULL]
}

# changed endpoints take their new cones; what then drives nothing goes
set old_nets {}
set changed_nets [dict create]
set rewired_nets [dict create]
foreach entry $eco_endpoints {
  lassign $entry target reference
  set fields [split $target :]
  set inst [$block findInst [join [lrange $fields 1 end-1] :]]
  set iterm [$inst findITerm [lindex $fields end]]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    $iterm disconnect
    lappend old_nets [$old getName]
    dict set changed_nets [$old getName] 1
  }
  set net [eco_net $reference]
  $iterm connect $net
  dict set rewired_nets [$net getName] 1
}

# registers that the patched netlist no longer has leave their scan chains, which close over them, and go
# with what fed them alone; one that still feeds logic is an error
set removed_flops {}
set removed_flop_names {}
foreach entry $eco_removed_registers {
  set name [lindex $entry 0]
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "eco: no removed register $name"
  }
  set scan_in [[$inst findITerm SI] getNet]
  lassign [eco_scan_next [[$inst findITerm QN] getNet] 0] previous_net successor
  if { $previous_net == "NULL" || $scan_in == "NULL" } {
    error "eco: removed register $name is not in a chain"
  }
  if { $successor != "NULL" } {
    $successor disconnect
    $successor connect $scan_in
  } else {
    foreach bterm [$previous_net getBTerms] {
      $bterm disconnect
      $bterm connect $scan_in
    }
  }
  lappend old_nets [$previous_net getName]
  dict set changed_nets [$previous_net getName] 1
  dict set changed_nets [$scan_in getName] 1
  # the joined chain lost the hold buffers that stood after the removed flop: its net may take new ones
  dict set rewired_nets [$scan_in getName] 1
  foreach pin {D SI SE CLK} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net != "NULL" } {
      $iterm disconnect
      lappend old_nets [$net getName]
      dict set changed_nets [$net getName] 1
    }
  }
  set chain [dict get $eco_chain_of $name]
  incr eco_chain_length($chain) -1
  dict unset eco_chain_of $name
  lappend removed_flops $inst
}

# a cell that drives nothing goes, and then what fed only it, back to registers, gates, macros and ports
proc eco_cleanup { } {
  global block old_nets removed changed_nets
  while { [llength $old_nets] > 0 } {
    set net [$block findNet [lindex $old_nets end]]
    set old_nets [lrange $old_nets 0 end-1]
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(DFF|SDF|ICG|TAP|FILL|DECAP)} [$master getName]] || [$inst isDoNotTouch] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if { $input != "NULL" && [$iterm isInputSignal] } {
        lappend old_nets [$input getName]
        dict set changed_nets [$input getName] 1
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

set removed {}
eco_cleanup
foreach inst $removed_flops {
  set net [[$inst findITerm QN] getNet]
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] != $inst } {
        error "eco: removed register [$inst getName] still drives [[$iterm getInst] getName]"
      }
    }
    if { [llength [$net getBTerms]] > 0 } {
      error "eco: removed register [$inst getName] still drives a port"
    }
    odb::dbNet_destroy $net
  }
  lappend removed [$inst getName]
  lappend removed_flop_names [$inst getName]
  odb::dbInst_destroy $inst
}
puts "eco: [llength $added] cells added, [llength $removed] removed"

# first places: the mean of the placed pins on each cell's nets, new neighbours after a few rounds, and
# nets of any fanout for a cell that still has none
foreach inst $added {
  set where([$inst getName]) {}
}
foreach fanout {24 24 24 24 24 24 24 24 24 24 24 24 100000 100000 100000 100000} {
  foreach inst $added {
    set xs {}
    set ys {}
    if { $fanout > 24 && [llength $where([$inst getName])] == 2 } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > $fanout } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour == $inst } {
          continue
        }
        if { [dict exists $start_insts [$neighbour getName]] } {
          lassign [$neighbour getLocation] x y
        } elseif { [llength $where([$neighbour getName])] == 2 } {
          lassign $where([$neighbour getName]) x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $xs] > 0 } {
      set where([$inst getName]) [list [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] \
        [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]]
    }
  }
}
foreach inst $added {
  if { [llength $where([$inst getName])] != 2 } {
    error "eco: no place for [$inst getName]"
  }
  $inst setLocation {*}$where([$inst getName])
  $inst setPlacementStatus PLACED
}

# only the new cells move; a start cell that a repair pushed aside goes back first. The first time, the
# placer spreads the new cells from their first places into the free room among the locked start cells.
proc eco_legalize { { spread 0 } } {
  global block start_insts
  set locked {}
  foreach inst [$block getInsts] {
    if { ![dict exists $start_insts [$inst getName]] } {
      continue
    }
    lassign [dict get $start_insts [$inst getName]] x y orient
    if { [$inst getLocation] != [list $x $y] || [$inst getOrient] != $orient } {
      puts "eco: [$inst getName] back to its start place"
      $inst setOrient $orient
      $inst setLocation $x $y
    }
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if { $spread } {
    # two sites of room on each side of every new cell: without room the new cells packed parts of the
    # post-processing area so densely that the router left 107 violations after 51 rounds in one trial and
    # the incremental global route overflowed by 3,159 tracks in the next
    global added
    set_placement_padding -instances $added -left 2 -right 2
    global_placement -incremental -routability_driven
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

remove_fillers
eco_legalize 1

# clock from the nearest leaf of the new register's clock
proc eco_distance { first second } {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
}

# a leaf that clocks a gate of the start comes early, to make up for the gate's tree, so a new register takes
# a leaf that clocks registers alone
set leaves {}
foreach net [$block getNets] {
  if { ![string match "clknet_leaf_*" [$net getName]] } {
    continue
  }
  set driver NULL
  set gates 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [string match "ICG*" [[[$iterm getInst] getMaster] getName]] } {
      incr gates
    }
  }
  if { $driver != "NULL" && $gates == 0 } {
    lappend leaves [list $net $driver]
  }
}
set leaf_new [dict create]
proc eco_clock_leaf { inst pattern } {
  global leaves changed_nets leaf_new
  set best NULL
  foreach leaf $leaves {
    lassign $leaf net driver
    if { ![string match $pattern [$net getName]] } {
      continue
    }
    set distance [eco_distance $inst $driver]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    error "eco: no clock leaf $pattern for [$inst getName]"
  }
  set iterm [$inst findITerm CLK]
  if { [$iterm getNet] != "NULL" } {
    dict set changed_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $best
  dict lappend leaf_new [$best getName] $inst
}

# behind a clock gate of the start, the net that clocks the nearest register of that gate's tree
proc eco_tree_leaf { inst root } {
  global block start_insts
  set nets [list [$block findNet $root]]
  set best NULL
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      set master [[$other getMaster] getName]
      if { [$iterm isOutputSignal] || ![dict exists $start_insts [$other getName]] } {
        continue
      }
      if { [regexp {^(BUF|HB)} $master] } {
        lappend nets [[$other findITerm Y] getNet]
      } elseif { [regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] == "CLK" } {
        set distance [eco_distance $inst $other]
        if { $best == "NULL" || $distance < $best_distance } {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if { $best == "NULL" } {
    error "eco: no register below $root for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
}

# a new clock gate of a generated row (a new word of a store, say) takes its clock where the nearest gate
# of the same row in the start does, so that its tree starts as early as its sibling's
proc eco_sibling_gate { inst } {
  global block start_insts
  set best NULL
  foreach other [$block getInsts] {
    if { ![dict exists $start_insts [$other getName]] || ![string match "ICG*" [[$other getMaster] getName]] } {
      continue
    }
    if { [regsub -all {\d+} [$other getName] "*"] != [regsub -all {\d+} [$inst getName] "*"] } {
      continue
    }
    set distance [eco_distance $inst $other]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

foreach entry $eco_new_registers {
  lassign $entry name cell clock source
  set inst [$block findInst $name]
  if { [string match "gate:*" $source] } {
    lappend gated([string range $source 5 end]) $inst
  } elseif { [string match "tree:*" $source] } {
    eco_tree_leaf $inst [string range $source 5 end]
  } elseif { [string match "ICG*" $cell] && [eco_sibling_gate $inst] != "NULL" } {
    set sibling [eco_sibling_gate $inst]
    [$inst findITerm CLK] connect [[$sibling findITerm CLK] getNet]
    set sibling_of($name) $sibling
    # beside its sibling, so that the sibling's clock net takes a short stub (placed where its pins pulled
    # it, the gate's clock pin read 67 ps of transition at SS)
    $inst setLocation {*}[$sibling getLocation]
  } else {
    eco_clock_leaf $inst "*_$clock"
  }
}

# registers whose clock gate no longer serves them run from the ungated clock with a hold multiplexer
foreach entry $eco_reclocked {
  lassign $entry name clock
  eco_clock_leaf [$block findInst $name] "*_$clock"
}

# a leaf that would take more than a few new or reclocked registers keeps its load, which its tree was
# balanced for: those registers take leaf buffers of their own, of the leaf's master on the leaf buffer's
# input net, in groups of at most $leaf_loads split along the longer side of their box
proc eco_split { insts size_limit } {
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $x $y $inst]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set points [lsort -integer -index $axis $points]
  set count [expr { ([llength $points] + $size_limit - 1) / $size_limit }]
  set size [expr { ([llength $points] + $count - 1) / $count }]
  set groups {}
  for { set first 0 } { $first < [llength $points] } { incr first $size } {
    lappend groups [lmap point [lrange $points $first [expr { $first + $size - 1 }]] { lindex $point 2 }]
  }
  return $groups
}

set leaf_loads 21
set leaf_extra 4
set sibling_index 0
foreach leaf_name [lsort [dict keys $leaf_new]] {
  set insts [dict get $leaf_new $leaf_name]
  if { [llength $insts] <= $leaf_extra } {
    continue
  }
  set leaf_net [$block findNet $leaf_name]
  set driver NULL
  foreach iterm [$leaf_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  set parent [[$driver findITerm A] getNet]
  dict set changed_nets [$parent getName] 1
  dict set changed_nets $leaf_name 1
  foreach group [eco_split $insts $leaf_loads] {
    set buffer [odb::dbInst_create $block [$driver getMaster] "eco1_clkbuf_sibling_$sibling_index"]
    set net [odb::dbNet_create $block "eco1_clknet_sibling_$sibling_index"]
    incr sibling_index
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    set xs {}
    set ys {}
    foreach inst $group {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect $net
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    $buffer setLocation [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
  }
  puts "eco: leaf $leaf_name keeps its load; [llength $insts] registers on leaf buffers of their own"
}


# each new clock gate drives its registers through leaf buffers of about 21 loads, as the tree builder
# built for the gates of the start; the registers are split along the longer side of their box. The root
# is a BUFx12f: a BUFx6f drove its four leaves over 16 to 18 um at 45 to 50 ps at SS in r110, over the 45 ps
# clock-path limit, and a BUFx12f read 32 ps on the same wires
set root_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set leaf_master [$db findMaster BUFx12f_ASAP7_75t_SL]
foreach gate [lsort [array names gated]] {
  set points {}
  foreach inst $gated($gate) {
    lassign [$inst getLocation] x y
    lappend points [list $x $y $inst]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set points [lsort -integer -index $axis $points]
  set count [expr { ([llength $points] + $leaf_loads - 1) / $leaf_loads }]
  set size [expr { ([llength $points] + $count - 1) / $count }]
  # a root buffer amid its registers, so that the gate's net to it, a trunk, is long enough for the router
  # to take it to M6 and M7 like the trunks of the start (beside the gate, in one routing cell, it was
  # routed below M6)
  set gate_inst [$block findInst $gate]
  set root [odb::dbInst_create $block $root_master "eco1_clkbuf_0_[[[$gate_inst findITerm GCLK] getNet] getName]"]
  [$root findITerm A] connect [[$gate_inst findITerm GCLK] getNet]
  set trunk [odb::dbNet_create $block "eco1_clknet_0_[[[$gate_inst findITerm GCLK] getNet] getName]"]
  $trunk setSigType CLOCK
  [$root findITerm Y] connect $trunk
  $root setLocation [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  $root setPlacementStatus PLACED
  lappend added $root
  for { set index 0 } { $index < $count } { incr index } {
    set group [lrange $points [expr { $index * $size }] [expr { ($index + 1) * $size - 1 }]]
    set buffer [odb::dbInst_create $block $leaf_master "eco1_clkbuf_leaf_${index}_[$trunk getName]"]
    set net [odb::dbNet_create $block "eco1_clknet_leaf_${index}_[$trunk getName]"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $net
    foreach point $group {
      [[lindex $point 2] findITerm CLK] connect $net
    }
    set group_xs [lmap point $group { lindex $point 0 }]
    set group_ys [lmap point $group { lindex $point 1 }]
    $buffer setLocation [expr { [tcl::mathop::+ {*}$group_xs] / [llength $group] }] \
      [expr { [tcl::mathop::+ {*}$group_ys] / [llength $group] }]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
  }
}
eco_legalize

# clock buffers and gates of the start that the removed and reclocked registers leave without loads go
# (a gate's root buffer with nothing behind it kept a trunk net without wire), and then what fed only their
# enables
proc eco_dead_clock_cells { } {
  global block removed old_nets changed_nets
  set found 1
  while { $found } {
    set found 0
    foreach net [$block getNets] {
      if { [$net getSigType] != "CLOCK" || [llength [$net getBTerms]] > 0 } {
        continue
      }
      set iterms [$net getITerms]
      if { [llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal] } {
        continue
      }
      set inst [[lindex $iterms 0] getInst]
      if { ![regexp {^(BUF|HB|ICG|INV)} [[$inst getMaster] getName]] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if { $input != "NULL" && [$iterm isInputSignal] } {
          if { [$input getSigType] != "CLOCK" } {
            lappend old_nets [$input getName]
          }
          dict set changed_nets [$input getName] 1
        }
      }
      puts "eco: clock cell [$inst getName] drives nothing and goes"
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set found 1
    }
  }
}
eco_dead_clock_cells
eco_cleanup
puts "eco: [llength $removed] cells removed in all"
set report [open $::env(RESULTS_DIR)/eco1_removed.txt w]
puts $report [join $removed \n]
close $report

# scan: after the nearest flop of the same clock, enable from that flop
set chain_flops {}
foreach inst [$block getInsts] {
  if { [regexp {^SDFH} [[$inst getMaster] getName]] && [dict exists $start_insts [$inst getName]] } {
    set clock_net [[$inst findITerm CLK] getNet]
    if { $clock_net != "NULL" } {
      lappend chain_flops [list $inst [$clock_net getName]]
    }
  }
}
set insertions [open $::env(RESULTS_DIR)/eco1_scan.txt w]
foreach inst_name $removed_flop_names {
  puts $insertions "-\t$inst_name"
}
foreach entry $eco_new_registers {
  lassign $entry name cell clock
  if { [string match "ICG*" $cell] } {
    continue
  }
  set inst [$block findInst $name]
  set best NULL
  foreach item $chain_flops {
    lassign $item flop clock_name
    if { ![string match "*_$clock" $clock_name] || ![dict exists $eco_chain_of [$flop getName]] } {
      continue
    }
    if { $eco_chain_length([dict get $eco_chain_of [$flop getName]]) >= $eco_chain_limit } {
      continue
    }
    set distance [eco_distance $inst $flop]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $flop
      set best_distance $distance
    }
  }
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  # hold buffers may stand between a chain flop and the next, so the new flop goes in just ahead of the
  # next flop's scan input, or of the scan output port
  lassign [eco_scan_next [[$best findITerm QN] getNet] 0] previous_net successor
  if { $previous_net == "NULL" } {
    error "eco: no scan successor of [$best getName]"
  }
  [$inst findITerm SI] connect $previous_net
  if { $successor != "NULL" } {
    $successor disconnect
    $successor connect [[$inst findITerm QN] getNet]
  } else {
    foreach bterm [$previous_net getBTerms] {
      $bterm disconnect
      $bterm connect [[$inst findITerm QN] getNet]
    }
  }
  puts $insertions "[$best getName]\t$name"
  set chain [dict get $eco_chain_of [$best getName]]
  dict set eco_chain_of $name $chain
  incr eco_chain_length($chain)
  lappend chain_flops [list $inst [[$inst findITerm CLK] getNet] getName]]
}
close $insertions

# wires of every net whose pins changed go, and the router takes them again; after a repair on routed
# wires, which takes off the wires of the nets that it changes, only those are routed
proc eco_route { { all 1 } } {
  global block start_insts changed_nets
  set touched 0
  foreach net [expr { $all ? [$block getNets] : {} }] {
    set changed [dict exists $changed_nets [$net getName]]
    if { [$net getSigType] != "SIGNAL" && !$changed } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![dict exists $start_insts [[$iterm getInst] getName]] } {
        set changed 1
        break
      }
    }
    if { $changed } {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "eco: $touched nets routed again"
  global_route -end_incremental
  # the router may stop with violations left while its count no longer falls; a further call goes on from
  # its wires, twice at most
  for { set call 0 } { $call < 3 } { incr call } {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set report [open $::env(REPORTS_DIR)/eco1_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
    puts "eco: $violations routing violations after call [expr { $call + 1 }]"
    if { $violations == 0 } {
      break
    }
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/eco1.spef
  read_spef $::env(RESULTS_DIR)/eco1.spef
  report_worst_slack -max
  report_worst_slack -min
}

# repair of the new paths alone: start cells keep their masters, and only nets that touch new cells
# take buffers
proc eco_hold { value } {
  global block start_insts eco_reclocked rewired_nets
  set moved [dict create]
  foreach entry $eco_reclocked {
    dict set moved [lindex $entry 0] 1
  }
  foreach inst [$block getInsts] {
    if { [dict exists $start_insts [$inst getName]] } {
      $inst setDoNotTouch $value
    }
  }

  # the nets of a register that changed its clock leaf, and nets of the start that the patch took over
  # for new loads, may take buffers too
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" } {
      continue
    }
    set touches [dict exists $rewired_nets [$net getName]]
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if { ![dict exists $start_insts $name] || [dict exists $moved $name] } {
        set touches 1
        break
      }
    }
    if { !$touches } {
      $net setDoNotTouch $value
    }
  }
}

# the new cones are repaired for setup on placement parasitics ahead of the route, with a margin for the
# wires to come, so that one route takes nearly every new cell, because a second route among repaired
# cells of the crowded post-processing area does not converge
eco_hold 1
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 10
repair_timing -setup -setup_margin 30 -copy_registers any
# the setup repair's own buffers drove long wires past the transition limit once routed (r106: 259 pins
# over 70 ps, the worst on rebuffer outputs), so the transitions are repaired again after it. Both repairs
# keep 40% in hand, since placement estimates fell short of the routed wires by up to 50 ps (232 pins over
# with 20%); a repair on the extracted wires after the route cost up to 230 ps of setup on start nets
repair_design -slew_margin 40 -cap_margin 10
eco_hold 0
eco_legalize

global_connect
orfs_write_db $::env(RESULTS_DIR)/eco1_placed.odb
eco_route
orfs_write_db $::env(RESULTS_DIR)/eco1_routed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/eco1_routed.sdc

# last setup misses on the extracted wires: any cell off the clock tree may change to a master of another
# threshold voltage, which has the same outline and pins, so no cell moves and no wire changes
proc eco_swap { } {
  global block start_insts
  foreach net [$block getNets] {
    $net setDoNotTouch [expr { [$net getSigType] == "SIGNAL" }]
  }
  foreach inst [$block getInsts] {
    set clock 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
        set clock 1
      }
    }
    $inst setDoNotTouch $clock
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_timing -setup -setup_margin 10 -match_cell_footprint -sequence vt_swap -skip_last_gasp
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  report_worst_slack -max
  report_worst_slack -min
}
eco_swap

# hold on the extracted wires, with buffers on the nets of new cells, which the repair places itself among
# the start cells, locked so that none gives way
global_route -start_incremental
eco_hold 1
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# a few ps in hand: with no margin, sign-off read 2 ends below zero at FF (r104, -8.3 ps)
repair_timing -hold -hold_margin 4
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
eco_hold 0
check_placement
eco_route 0

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
# the last fixes of eco1_fix.tcl start from here
orfs_write_db $::env(RESULTS_DIR)/5_5_eco1.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_eco1.sdc
