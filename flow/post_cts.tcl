# macro clock pins join the nearest leaf of their own clock's register tree
# a leaf counts when only tree buffers stand between it and the clock port, so no gated branch is taken
proc clock_source_net {net} {
  set block [ord::get_db_block]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [$net getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set source [clock_source_net $output]
  if {$source ne ""} {
    lappend leaves [list $source $inst $output]
  }
}

set block [ord::get_db_block]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf source inst output
    if {$source ne $net_name} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $output
    }
  }
  if {$best eq ""} {
    error "post_cts: no leaf of $net_name for $inst_name/$pin"
  }
  $iterm connect $best
  puts "post_cts: $inst_name/$pin on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its buffer"
}

# port budgets follow the built tree, so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(NCD_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
