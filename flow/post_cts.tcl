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

# each macro clock pin gets a buffer of its own, fed from the net ahead of the nearest leaf buffer,
# because the pin's 25 fF on a shared leaf breaks the 45 ps clock slew
set block [ord::get_db_block]
set macro_clock_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set candidates {}
  foreach leaf $leaves {
    lassign $leaf source inst output
    if {$source ne $net_name} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst]
  }
  if {[llength $candidates] == 0} {
    error "post_cts: no leaf of $net_name for $inst_name/$pin"
  }
  # one macro buffer a feed net where a leaf within 20 um more allows it, so no trunk driver takes several
  set candidates [lsort -real -index 0 $candidates]
  lassign [lindex $candidates 0] best_distance best
  foreach candidate $candidates {
    lassign $candidate distance inst
    if {$distance > $best_distance + 20000} {
      break
    }
    if {![info exists fed([[[$inst findITerm A] getNet] getName])]} {
      set best $inst
      set best_distance $distance
      break
    }
  }
  set feed [[$best findITerm A] getNet]
  set fed([$feed getName]) 1
  set buffer [odb::dbInst_create $block $macro_clock_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "post_cts: $inst_name/$pin on clkbuf_macro_$index, fed by [$feed getName] of [$best getName] [format %.1f [expr {$best_distance / 1000.0}]] um away"
  incr index
}

# the core reset synchronizer's last stage launches early
# through the test bypass, that register starts the synchronous reset of about 850 registers across the die,
# and on a leaf of the tree its paths to the far ones decided setup: -79.7 ps at global route in r96, with
# the synchronizer clocked at 462 ps and the far codebook register at 373 ps. Its clock is taken from the
# tree six buffers below the port, through a buffer of its own beside it. The paths from it keep their hold:
# each crosses the die through a buffered reset tree
set reset_sync_name {u_core_reset.sync$_DFF_PN0_}
set reset_tap_depth 6
set reset_sync [$block findInst $reset_sync_name]
if {$reset_sync eq "NULL"} {
  error "post_cts: no register $reset_sync_name"
}
set reset_clock_iterm [$reset_sync findITerm CLK]
set net [$reset_clock_iterm getNet]
set chain [list $net]
while {[llength [$net getBTerms]] == 0} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $chain] > 40} {
    error "post_cts: the clock of $reset_sync_name does not come from the port through tree buffers"
  }
  set net [[$driver findITerm A] getNet]
  lappend chain $net
}
if {[llength $chain] <= $reset_tap_depth + 2} {
  error "post_cts: the clock of $reset_sync_name passes only [expr {[llength $chain] - 1}] buffers"
}
set reset_tap [lindex $chain end-$reset_tap_depth]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] clkbuf_reset_sync]
set net [odb::dbNet_create $block clknet_reset_sync]
$net setSigType CLOCK
$reset_clock_iterm disconnect
[$buffer findITerm A] connect $reset_tap
[$buffer findITerm Y] connect $net
$reset_clock_iterm connect $net
lassign [$reset_sync getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
puts "post_cts: $reset_sync_name clocked from [$reset_tap getName], [expr {[llength $chain] - 1 - $reset_tap_depth}] buffers above its leaf"

# the drivers of those feed nets take one size up for the extra buffer and its wire
set sizes {BUFx4f BUFx6f BUFx12f BUFx16f BUFx24}
foreach feed_name [array names fed] {
  set feed [$block findNet $feed_name]
  foreach iterm [$feed getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {![regexp {^(BUFx\d+f?)_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> size flavour]} {
      continue
    }
    set index [lsearch $sizes $size]
    if {$index >= 0 && $index < [llength $sizes] - 1} {
      $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]_ASAP7_75t_SL]
    }
  }
}

# staging registers launch late
# each staging word's gated clock reached its flops about 58 ps (FF) ahead of the macro clock pins, so
# the short paths to the nearest macros missed the macros' 50 ps hold and took 612 hold buffers on weight
# write data and 165 on codebook write data (r31), most of them in the westmost weight channel. Those
# paths have a two-cycle setup, so each word's gated clock passes five small buffers first
set dbu [$block getDbUnitsPerMicron]
set stage_delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set stage_delay_length 5
set delayed 0
foreach gate [$block getInsts] {
  if {![regexp {^u_registers\.gen_(weight|cb)_stage\\?\[(\d+)\\?\]\.u_gate\.u_cell$} [$gate getName] -> kind word]} {
    continue
  }
  set output [$gate findITerm GCLK]
  set gated [$output getNet]
  lassign [$gate getLocation] x y
  $output disconnect
  set previous [odb::dbNet_create $block clknet_${kind}_stage_delay_${word}_0]
  $previous setSigType CLOCK
  $output connect $previous
  for {set step 1} {$step <= $stage_delay_length} {incr step} {
    set buffer [odb::dbInst_create $block $stage_delay_master clkbuf_${kind}_stage_delay_${word}_$step]
    [$buffer findITerm A] connect $previous
    if {$step < $stage_delay_length} {
      set previous [odb::dbNet_create $block clknet_${kind}_stage_delay_${word}_$step]
      $previous setSigType CLOCK
      [$buffer findITerm Y] connect $previous
    } else {
      [$buffer findITerm Y] connect $gated
    }
    $buffer setLocation [expr {$x + $step * 2 * $dbu}] $y
    $buffer setPlacementStatus PLACED
  }
  incr delayed
}
puts "post_cts: $delayed staging word clocks delayed by $stage_delay_length buffers"

source $::env(PROJECT_DIR)/flow/clock_spacing.tcl
clock_spacing_moves 4
source $::env(PROJECT_DIR)/flow/scan_reorder.tcl

global_connect
detailed_placement
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators -digits 3
# port budgets follow the built tree, so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(NCD_SDC)
estimate_parasitics -placement

# clock buffers whose net reaches a load over 36 ps (80% of the 45 ps clock limit) on the placement
# estimate take the next size up: the tree builder left a BUFx4f on an 80 um M6 net to one leaf, which
# the sign-off extraction read at 73.6 ps after routing (r15)
proc clock_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
set clock_sizes {BUFx4f BUFx6f BUFx12f BUFx16f BUFx24}
for {set round 1} {$round <= 3} {incr round} {
  set resized 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUFx\d+f?)_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> size flavour]} {
      continue
    }
    set index [lsearch $clock_sizes $size]
    if {$index < 0 || $index >= [llength $clock_sizes] - 1} {
      continue
    }
    if {[clock_load_slew $net] > 36.0} {
      $driver swapMaster [[ord::get_db] findMaster [lindex $clock_sizes [expr {$index + 1}]]_ASAP7_75t_SL]
      incr resized
    }
  }
  puts "post_cts: clock slew round $round, $resized clock buffers one size up"
  if {$resized == 0} {
    break
  }
  estimate_parasitics -placement
}

# test_mode is static in use, and the constraints hold it at 0 by case analysis, so the flow's timer
# gives the nets behind it no transition and its repairs never size them; the sign-off timer prices
# them all the same (an INVx1 on 12.7 fF at 164 ps in r15). The case is lifted for one repair of
# slew and capacitance alone, with the margins of the routed ECO, and set again before timing repair.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators -digits 3
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# the repairs' legalization can push tree cells back beside their drivers (r23 kept one such pair), so the
# check runs again after it until no cell moves
clock_spacing_legalized 10
check_placement -verbose
