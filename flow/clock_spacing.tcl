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

# clock gates fed from a tree buffer count too, and a move can bring a cell near its own load, so the
# pass repeats until nothing moves
proc clock_spacing_moves {rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set round 1} {$round <= $rounds} {incr round} {
    set moved [move_close_clock_loads $block $dbu]
    puts "clock spacing: round $round, $moved tree buffers and clock gates moved 2 um from their driver"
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
  for {set round 1} {$round <= $rounds} {incr round} {
    set plan [lindex $plans [expr {($round - 1) % [llength $plans]}]]
    set ::clock_spacing_moved {}
    set moved [move_close_clock_loads $block $dbu $plan]
    puts "clock spacing: legalized round $round ($plan), $moved tree buffers and clock gates moved from their driver"
    if {$round > 2 && $moved > 0} {
      puts "clock spacing: [join $::clock_spacing_moved]"
    }
    if {$moved == 0} {
      return
    }
    detailed_placement
  }
  puts "clock spacing: [llength $::clock_spacing_moved] tree cells still stand within 1.5 um of their driver after $rounds rounds"
}
