# once every gcell edge over its adjusted capacity has a free track, the global router ends its rounds and
# leaves such edges one track over (17 in r41). The routing cells at each of them are thinned out: their
# smallest cells move 2 um across vertical congestion or four rows across horizontal, and the incremental
# route then reroutes the nets around them

# the router writes the report only where an edge is over, so each route starts without one
proc congestion_edges {report} {
  set edges {}
  if {![file exists $report]} {
    return $edges
  }
  set direction ""
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    regexp {violation type: (\w+)} $line -> direction
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets [lmap source $sources {regsub {^net:} $source {}}]
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend edges [list $direction $x0 $y0 $x1 $y1 $nets]
    }
  }
  close $file
  return $edges
}

proc congestion_movable {inst} {
  if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
    return 0
  }
  if {[string match clkbuf_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {[$inst getGroup] eq "NULL" && [$inst getRegion] eq "NULL"}]
}

proc congestion_move_cells {block dbu edges per_edge reach skip} {
  # edges by 5 um bucket of the cell centres, so each cell is tested against the few near it
  set buckets [dict create]
  set index 0
  foreach edge $edges {
    lassign $edge direction x0 y0 x1 y1 nets
    # cells up to 4 um wide reach into the box from the next bucket
    for {set x [expr {int(($x0 - $reach - 2) / 5)}]} {$x <= int(($x1 + $reach + 2) / 5)} {incr x} {
      for {set y [expr {int(($y0 - $reach - 2) / 5)}]} {$y <= int(($y1 + $reach + 2) / 5)} {incr y} {
        dict lappend buckets "$x,$y" $index
      }
    }
    incr index
  }
  set found [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set key "[expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / 5)}],[expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / 5)}]"
    if {![dict exists $buckets $key] || ![congestion_movable $inst]} {
      continue
    }
    foreach index [lsort -unique [dict get $buckets $key]] {
      lassign [lindex $edges $index] direction x0 y0 x1 y1 nets
      set x0 [expr {($x0 - $reach) * $dbu}]
      set x1 [expr {($x1 + $reach) * $dbu}]
      set y0 [expr {($y0 - $reach) * $dbu}]
      set y1 [expr {($y1 + $reach) * $dbu}]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        dict lappend found $index [list [$box dx] $inst]
      }
    }
  }

  set moved 0
  set done [dict create]
  dict for {index cells} $found {
    lassign [lindex $edges $index] direction x0 y0 x1 y1 nets
    set centre_x [expr {($x0 + $x1) / 2.0 * $dbu}]
    set centre_y [expr {($y0 + $y1) / 2.0 * $dbu}]
    foreach cell [lrange [lsort -integer -index 0 $cells] $skip [expr {$skip + $per_edge - 1}]] {
      set inst [lindex $cell 1]
      if {[dict exists $done $inst]} {
        continue
      }
      dict set done $inst 1
      set box [$inst getBBox]
      set site [[$inst getMaster] getSite]
      lassign [$inst getLocation] x y
      if {$direction eq "Vertical"} {
        set step [expr {round((2.0 + 2 * $reach) * $dbu / [$site getWidth]) * [$site getWidth]}]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 < $centre_x ? $x - $step : $x + $step}]
      } else {
        set step [expr {(4 + 2 * round($reach / 0.57)) * [$site getHeight]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 < $centre_y ? $y - $step : $y + $step}]
      }
      $inst setLocation $x $y
      incr moved
    }
  }
  return $moved
}

# at an edge that stays over capacity from one round to the next, the drivers of its nets near it move up to
# 2 um toward the loads of their net, so the net leaves the crowded routing cell by a shorter way
proc congestion_pull_cells {block dbu edges} {
  set pulled 0
  set done [dict create]
  foreach edge $edges {
    lassign $edge direction x0 y0 x1 y1 nets
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pins {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        lappend pins [list [$iterm getInst] $x $y]
      }
      foreach pin $pins iterm [$net getITerms] {
        lassign $pin inst pin_x pin_y
        if {![$iterm isOutputSignal] || [dict exists $done $inst] || ![congestion_movable $inst]} {
          continue
        }
        if {abs($pin_x / double($dbu) - ($x0 + $x1) / 2.0) > 5.0 || abs($pin_y / double($dbu) - ($y0 + $y1) / 2.0) > 5.0} {
          continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other $pins {
          if {[lindex $other 0] ne $inst} {
            set sum_x [expr {$sum_x + [lindex $other 1]}]
            set sum_y [expr {$sum_y + [lindex $other 2]}]
            incr count
          }
        }
        if {!$count} {
          continue
        }
        set site [[$inst getMaster] getSite]
        set limit [expr {2.0 * $dbu}]
        set dx [expr {max(-$limit, min($limit, $sum_x / $count - $pin_x))}]
        set dy [expr {max(-$limit, min($limit, $sum_y / $count - $pin_y))}]
        lassign [$inst getLocation] x y
        set x [expr {$x + round($dx / [$site getWidth]) * [$site getWidth]}]
        set y [expr {$y + round($dy / [$site getHeight]) * [$site getHeight]}]
        $inst setLocation $x $y
        dict set done $inst 1
        incr pulled
      }
    }
  }
  return $pulled
}

# the router's own count of edges over capacity, which it prints whenever there are any; its report can
# list an edge fewer
proc congestion_route {report} {
  file delete -force $report
  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $report
  set messages [utl::teeStringEnd]
  set count 0
  regexp {GRT-9010\] (\d+) gcell edges exceed} $messages -> count
  return $count
}

# the figure that the landing checks read
proc congestion_result {edges rounds} {
  set file [open $::env(REPORTS_DIR)/congestion_final.txt w]
  puts $file "edges_over_capacity $edges"
  puts $file "relief_rounds $rounds"
  close $file
}

# the rounds walk on from whatever each leaves, because a round can leave more edges than it clears before
# later ones clear them, and a trial opened at each new best takes the design back to the best at the end.
# A round that gains nothing reaches further from the edges and moves its cells further, the sixth also
# pulls the drivers of the edges' nets, and the next six move the next smallest cells
proc congestion_relief {report count rounds per_edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best $count
  set last $count
  set stalled 0
  set previous {}
  begin_trial
  for {set round 1} {$round <= $rounds && $best > 0} {incr round} {
    set edges [congestion_edges $report]
    set reach [expr {0.57 * ($stalled % 6)}]
    set skip [expr {$per_edge * ($stalled / 6)}]
    set staying {}
    foreach edge $edges {
      if {[lsearch -exact $previous [lrange $edge 0 4]] >= 0} {
        lappend staying $edge
      }
    }
    set previous [lmap edge $edges {lrange $edge 0 4}]

    global_route -start_incremental
    set moved [congestion_move_cells $block $dbu $edges $per_edge $reach $skip]
    set pulled 0
    if {$stalled % 6 == 5} {
      set pulled [congestion_pull_cells $block $dbu $staying]
    }
    detailed_placement
    clock_spacing_legalized 10
    set report $::env(REPORTS_DIR)/congestion_relief.rpt
    set count [congestion_route $report]
    if {$count < $last} {
      set stalled 0
    } else {
      incr stalled
    }
    set last $count
    if {$count < $best} {
      end_trial -keep
      begin_trial
      set best $count
    }
    puts "congestion relief: round $round, $moved cells moved within $reach um and $pulled toward their nets, $count edges over capacity (best $best)"
  }
  end_trial -undo
  puts "congestion relief: $best gcell edges over their adjusted capacity after [expr {$round - 1}] rounds"
  congestion_result $best [expr {$round - 1}]
  return $best
}
