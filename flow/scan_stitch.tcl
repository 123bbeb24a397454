proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc scan_is_register { master } {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

# walks back through buffers, inverters and clock gates to a port or a register
proc scan_source { net } {
  for { set depth 0 } { $depth < 100 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return "port:[$bterm getName]"
      }
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [scan_is_register $master] } {
      return "inst:[$inst getName]"
    }
    set clock_input [$inst findITerm CLK]
    if { $clock_input != "NULL" && [regexp {^ICG} [$master getName]] } {
      set net [$clock_input getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      return "logic:[$inst getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc scan_json_list { items } {
  set quoted {}
  foreach item $items {
    lappend quoted "\"[string map {\\ \\\\ \" \\\"} $item]\""
  }
  return "\[[join $quoted {, }]\]"
}

set block [ord::get_db_block]
set chain_limit 450
if { [info exists ::env(SCAN_CHAIN_LIMIT)] } {
  set chain_limit $::env(SCAN_CHAIN_LIMIT)
}

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^SDFH} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
if { [llength $flops] == 0 } {
  error "scan stitch: no scan flops, so the swap has not run"
}

# the flow skips this placement when the pins were placed by the floorplan
if { ![[lindex $flops 0] isPlaced] } {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# clock domains by the port that each flop's clock comes from
set domains [dict create]
foreach inst $flops {
  set source [scan_source [[$inst findITerm CLK] getNet]]
  if { ![regexp {^port:(.*)$} $source -> clock] } {
    error "scan stitch: clock of [$inst getName] does not trace to a port ($source)"
  }
  dict lappend domains $clock $inst
  set clock_of([$inst getName]) $clock
}

# a register clocked from another domain makes this flop a synchronizer's first stage
set first_stages {}
foreach inst $flops {
  set source [scan_source [[$inst findITerm D] getNet]]
  if { [regexp {^inst:(.*)$} $source -> driver_name] } {
    set driver [$block findInst $driver_name]
    set driver_clock [scan_source [[$driver findITerm CLK] getNet]]
    if { $driver_clock != "port:$clock_of([$inst getName])" } {
      lappend first_stages [$inst getName]
    }
  }
}

# cut each domain into vertical slices of equal count, then run north on the
# west half of a slice and back south on its east half, so that both ends
# of a chain lie next to the south scan pins
# every scan port gets a chain, and each domain owns a fixed range of ports, so that the constraints can
# time each port against its own clock
set port_ranges {core_clk {0 68} pcm_clk {68 1} ring_clk {69 3}}
set band [expr { 5.4 * [$block getDbUnitsPerMicron] }]
set chains {}
foreach clock [lsort [dict keys $domains]] {
  set members [dict get $domains $clock]
  set count [llength $members]
  if { ![dict exists $port_ranges $clock] } {
    error "scan stitch: no scan ports are set aside for $clock"
  }
  lassign [dict get $port_ranges $clock] first_port slices
  if { $count > $slices * $chain_limit } {
    error "scan stitch: $count flops on $clock need more than $slices chains of $chain_limit"
  }
  set by_x [lsort -real -index 1 [lmap inst $members {
    list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
  }]]
  for { set slice 0 } { $slice < $slices } { incr slice } {
    set first [expr { $slice * $count / $slices }]
    set last [expr { ($slice + 1) * $count / $slices - 1 }]
    set part [lrange $by_x $first $last]
    set half [expr { [llength $part] / 2 }]
    set order {}
    foreach side {west east} items [list [lrange $part 0 [expr { $half - 1 }]] [lrange $part $half end]] {
      set keyed {}
      foreach item $items {
        set row [expr { int([lindex $item 2] / $band) }]
        set x [lindex $item 1]
        if { $row % 2 } {
          set x [expr { -$x }]
        }
        if { $side == "east" } {
          set row [expr { -$row }]
          set x [expr { -$x }]
        }
        lappend keyed [list [lindex $item 0] $row $x]
      }
      foreach item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
        lappend order [lindex $item 0]
      }
    }
    set end [expr { [llength $order] - 1 }]
    for { set index $end } { $index >= 0 } { incr index -1 } {
      if { [lsearch -exact $first_stages [[lindex $order $index] getName]] < 0 } {
        break
      }
    }
    if { $index < 0 } {
      error "scan stitch: every flop of a $clock chain is a synchronizer's first stage"
    }
    set tail [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $tail]]
    lappend chains [list $clock $order [expr { $first_port + $slice }]]
  }
}

set ports 0
while { [$block findBTerm "scan_in\[$ports\]"] != "NULL" } {
  incr ports
}
if { [llength $chains] > $ports } {
  error "scan stitch: [llength $chains] chains need more than the $ports scan ports"
}

# connect
set json {}
foreach chain $chains {
  lassign $chain clock order index
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if { [$scan_input getNet] != "NULL" } {
      error "scan stitch: SI of [$inst getName] is already connected"
    }
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
      $output connect $net
    }
  }

  # the RTL ties scan_out low, so the tie goes if nothing else uses it
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if { $tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if { ![$iterm isOutputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  set names [lmap inst $order { $inst getName }]
  # each SDFH stage inverts, since the cell has only QN
  lappend json [format {    {"index": %d, "clock": "%s", "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "length": %d, "inversions": %d, "flops": %s}} \
    $index $clock $index $index [llength $names] [expr { [llength $names] % 2 }] \
    [scan_json_list $names]]
  puts "scan stitch: chain $index on $clock, [llength $names] flops"
}

set report [open [file join $::env(RESULTS_DIR) scan_chains.json] w]
puts $report "{\n  \"limit\": $chain_limit,\n  \"unscanned\": [scan_json_list [lmap inst [$block getInsts] {
  if { [regexp {^DFF} [[$inst getMaster] getName]] } { $inst getName } else { continue }
}]],\n  \"chains\": \[\n[join $json ",\n"]\n  \]\n}"
close $report

# the reorder after the clock tree starts from this order each time its stage runs
file copy -force [file join $::env(RESULTS_DIR) scan_chains.json] [file join $::env(RESULTS_DIR) scan_chains_stitch.json]
