# every trunk net, from a clock gate or a tree buffer to the next tree buffer, runs on M6 and M7; where the
# tree builder put the next buffer's input pin within 1.5 um of the driving pin, the global router saw the
# net inside one routing cell and the detailed router joined the pins on M2 and M3 (84 of 980 trunk nets
# in r18, 44 once only the clock gates' first buffers had moved, 8 once every tree buffer had), so such a
# buffer or clock gate moves 2 um along its row, away from its driver, before legalization
proc move_close_clock_loads {block dbu {plan {x 1 37}}} {
  lassign $plan axis side count
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set driver_inst [$driver getInst]
    if {![string match ICG* [[$driver_inst getMaster] getName]] && ![string match clkbuf_* [$driver_inst getName]]} {
      continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {![string match clkbuf_* [$load getName]] && ![string match ICG* [[$load getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] ok load_x load_y
      if {abs($load_x - $driver_x) + abs($load_y - $driver_y) < 1.5 * $dbu} {
        lassign [$load getLocation] x y
        set away [expr {$load_x >= $driver_x ? 1 : -1}]
        set site [[$load getMaster] getSite]
        if {$axis eq "x"} {
          set x [expr {$x + $driver_x - $load_x + $away * $side * $count * [$site getWidth]}]
        } else {
          set y [expr {$y + ($load_y >= $driver_y ? 1 : -1) * $side * $count * [$site getHeight]}]
        }
        $load setLocation $x $y
        lappend ::clock_spacing_moved [$load getName]
        incr moved
      }
    }
  }
  return $moved
}

# a tree cell or clock gate with a clock pin under an M6 supply strap reaches the M6 track beyond the strap by
# a jog on M5 (0.5 um on a clock gate under a VSS strap in r39), so such a cell moves to the rows clear of it
proc clock_strap_bands {block dbu} {
  set bands {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        lappend bands [list [$box xMin] [$box xMax] [expr {[$box yMin] - round(0.1 * $dbu)}] [expr {[$box yMax] + round(0.1 * $dbu)}]]
      }
    }
  }
  return $bands
}

proc move_clock_cells_off_straps {block dbu bands {round 1}} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set site [[$inst getMaster] getSite]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      lassign [$iterm getAvgXY] ok pin_x pin_y
      set clear ""
      foreach band $bands {
        lassign $band x0 x1 y0 y1
        if {$pin_x >= $x0 && $pin_x <= $x1 && $pin_y >= $y0 && $pin_y <= $y1} {
          set clear $band
          break
        }
      }
      if {$clear eq ""} {
        continue
      }
      lassign $clear x0 x1 y0 y1
      lassign [$inst getLocation] x y
      # legalization can bring a cell back to the place it left, so later rounds go further, and every
      # other round to the far side of the strap
      set extra [expr {2 * (($round - 1) / 2)}]
      set rows_up [expr {int(ceil(double($y1 - $pin_y) / [$site getHeight])) + $extra}]
      set rows_down [expr {int(ceil(double($pin_y - $y0) / [$site getHeight])) + $extra}]
      if {($rows_up <= $rows_down) == ($round % 2 == 1)} {
        set y [expr {$y + $rows_up * [$site getHeight]}]
      } else {
        set y [expr {$y - $rows_down * [$site getHeight]}]
      }
      $inst setLocation $x $y
      lappend ::clock_spacing_moved [$inst getName]
      incr moved
      break
    }
  }
  return $moved
}

# clock gates fed from a tree buffer count too, and a move can bring a cell near its own load, so the
# pass repeats until nothing moves
proc clock_spacing_moves {rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bands [clock_strap_bands $block $dbu]
  for {set round 1} {$round <= $rounds} {incr round} {
    set moved [move_close_clock_loads $block $dbu]
    set off_straps [move_clock_cells_off_straps $block $dbu $bands]
    puts "clock spacing: round $round, $moved tree buffers and clock gates moved 2 um from their driver, $off_straps off M6 straps"
    incr moved $off_straps
    if {$moved == 0} {
      return
    }
  }
}

# legalization can put a cell back where it stood, beside a macro or in a full row, so each round tries
# another place: further along the row, on the driver's other side, or rows above or below
proc clock_spacing_legalized {rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set plans {{x 1 37} {x 1 74} {x -1 37} {y 1 8} {y -1 8} {x 1 111} {x -1 74} {y 1 16} {y -1 16} {x 1 148}}
  set bands [clock_strap_bands $block $dbu]
  for {set round 1} {$round <= $rounds} {incr round} {
    set plan [lindex $plans [expr {($round - 1) % [llength $plans]}]]
    set ::clock_spacing_moved {}
    set moved [move_close_clock_loads $block $dbu $plan]
    set off_straps [move_clock_cells_off_straps $block $dbu $bands $round]
    puts "clock spacing: legalized round $round ($plan), $moved tree buffers and clock gates moved from their driver, $off_straps off M6 straps"
    incr moved $off_straps
    if {$round > 2 && $moved > 0} {
      puts "clock spacing: [join $::clock_spacing_moved]"
    }
    if {$moved == 0} {
      return
    }
    detailed_placement
  }
  puts "clock spacing: [llength $::clock_spacing_moved] tree cells still stand within 1.5 um of their driver or under an M6 strap after $rounds rounds"
}
