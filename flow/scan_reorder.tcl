# scan chains in clock-leaf order
# a shift path between flops on different leaves of the tree meets hold only with buffers: in r23, 8,032 of
# 14,981 such paths took 13,000 hold buffers, against 9 of 13,390 paths within one leaf. Once the tree is
# built, each chain keeps its flops and its two ends, and visits the flops of one leaf net in a row.

set block [ord::get_db_block]
set record_file [file join $::env(RESULTS_DIR) scan_chains.json]
set stitch_file [file join $::env(RESULTS_DIR) scan_chains_stitch.json]
if {![file exists $stitch_file]} {
  file copy $record_file $stitch_file
}
# the stitch record as Tcl lists, one a line: limit, unscanned flops, then each chain
set record [dict create chains {}]
set script {
import json, sys
record = json.load(open(sys.argv[1]))
brace = lambda names: " ".join("{" + name + "}" for name in names)
print("limit", record["limit"])
print("unscanned", brace(record["unscanned"]))
for chain in record["chains"]:
    print("chain", chain["index"], chain["clock"], "{" + chain["scan_in"] + "}", "{" + chain["scan_out"] + "}",
          chain["length"], chain["inversions"], brace(chain["flops"]))
}
foreach line [split [exec python3 -c $script $stitch_file] \n] {
  switch -- [lindex $line 0] {
    limit { dict set record limit [lindex $line 1] }
    unscanned { dict set record unscanned [lrange $line 1 end] }
    chain {
      lassign $line - index clock scan_in scan_out length inversions
      dict lappend record chains [dict create index $index clock $clock scan_in $scan_in scan_out $scan_out \
        length $length inversions $inversions flops [lrange $line 7 end]]
    }
  }
}

proc reorder_leaf_net {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc reorder_drop_dead_buffers {net} {
  # a buffer or inverter that the repairs put on a scan path and that now drives nothing goes
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# a flop whose data comes from a register of another clock is a synchronizer's first stage, and ends no chain
set clock_of [dict create]
foreach chain [dict get $record chains] {
  foreach name [dict get $chain flops] {
    dict set clock_of $name [dict get $chain clock]
  }
}
proc reorder_first_stage {inst clock_of} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {![regexp {^(SDF|DFF)} $master]} { return 0 }
    set name [$driver getName]
    if {![dict exists $clock_of $name]} { return 1 }
    return [expr {[dict get $clock_of $name] ne [dict get $clock_of [$inst getName]]}]
  }
  return 0
}

# the staging registers are clocked late on purpose (flow/post_cts.tcl), and a chain's ends are port registers,
# which must stand near the mean clock arrival, so no chain begins or ends on one
proc reorder_late_clock {inst} {
  return [regexp {^u_registers\.gen_(weight|cb)_stage} [$inst getName]]
}

proc reorder_crossings {order} {
  set count 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[reorder_leaf_net [lindex $order $i]] ne [reorder_leaf_net [lindex $order [expr {$i - 1}]]]} {
      incr count
    }
  }
  return $count
}

# chains of one clock, by their port index, with the head net on the scan input side of each
set domains [dict create]
set crossings_before 0
foreach chain [dict get $record chains] {
  set insts [lmap name [dict get $chain flops] { $block findInst $name }]
  incr crossings_before [reorder_crossings $insts]
  dict lappend domains [dict get $chain clock] [list $chain $insts [[[lindex $insts 0] findITerm SI] getNet]]
}

set crossings_after 0
set new_chains {}
dict for {clock entries} $domains {
  # leaf groups in columns of equal flop count, west to east by their centre; each column runs north on its
  # west half and back south on its east half, so that chains keep both ends by the south scan pins
  set groups [dict create]
  set flops {}
  foreach entry $entries {
    foreach inst [lindex $entry 1] {
      dict lappend groups [reorder_leaf_net $inst] $inst
      lappend flops $inst
    }
  }
  set centres {}
  dict for {leaf members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    set size [llength $members]
    lappend centres [list $leaf [expr {$x / $size}] [expr {$y / $size}] $size]
  }
  set columns [llength $entries]
  set total [llength $flops]
  set column_of [dict create]
  set filled 0
  foreach centre [lsort -real -index 1 $centres] {
    set column [expr {min($columns - 1, int(($filled + [lindex $centre 3] / 2.0) * $columns / $total))}]
    dict lappend column_of $column $centre
    incr filled [lindex $centre 3]
  }
  set sequence {}
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $column_of $column]} { continue }
    set members [lsort -real -index 1 [dict get $column_of $column]]
    set half [expr {[llength $members] / 2}]
    set west [lsort -real -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -real -decreasing -index 2 [lrange $members $half end]]
    set north 1
    foreach centre [concat $west $east] {
      set inside [lmap inst [dict get $groups [lindex $centre 0]] {
        lassign [$inst getLocation] ix iy
        list $inst $iy $ix
      }]
      set direction [expr {[lsearch -exact $east $centre] >= 0 ? "-decreasing" : "-increasing"}]
      foreach item [lsort -real $direction -index 1 $inside] {
        lappend sequence [lindex $item 0]
      }
    }
  }

  # chains cut from the sequence at the stitch's lengths; where a late-clocked flop heads a chain, the
  # earliest flop that is none moves to the head, and a first stage or a late-clocked flop at the end swaps
  # with the latest flop before it that is neither
  set start 0
  foreach entry $entries {
    lassign $entry chain old head
    set length [llength $old]
    set order [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length
    for {set j 0} {$j < $length} {incr j} {
      if {![reorder_late_clock [lindex $order $j]]} { break }
    }
    if {$j >= $length} {
      error "scan reorder: every flop of chain [dict get $chain index] is clocked late"
    }
    if {$j != 0} {
      set first [lindex $order $j]
      set order [concat [list $first] [lreplace $order $j $j]]
    }
    for {set i [expr {$length - 1}]} {$i > 0} {incr i -1} {
      if {![reorder_first_stage [lindex $order $i] $clock_of] && ![reorder_late_clock [lindex $order $i]]} { break }
    }
    if {$i <= 0} {
      error "scan reorder: chain [dict get $chain index] has no flop to end on"
    }
    if {$i != $length - 1} {
      set tail [lindex $order $i]
      set order [concat [lreplace $order $i $i] [list $tail]]
    }
    incr crossings_after [reorder_crossings $order]
    lappend new_chains [list $chain $old $head $order]
  }
}

# rewire: every SI comes off its net, then the head net feeds each chain's first flop, each flop's QN the
# next SI, and the last QN the scan output
set old_nets {}
foreach item $new_chains {
  foreach inst [lindex $item 1] {
    set iterm [$inst findITerm SI]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
}
set records {}
foreach item $new_chains {
  lassign $item chain old head order
  set net $head
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set port [$block findBTerm [dict get $chain scan_out]]
  set port_net [$port getNet]
  if {$port_net ne $net} {
    $port disconnect
    if {$port_net ne "NULL"} {
      lappend old_nets $port_net
    }
    $port connect $net
  }
  dict set chain flops [lmap inst $order { $inst getName }]
  lappend records $chain
}
foreach old $old_nets {
  reorder_drop_dead_buffers $old
}
set new_chains $records
puts "scan reorder: shift paths between clock leaves, $crossings_before before, $crossings_after after"

proc reorder_json_list {items} {
  set quoted {}
  foreach item $items {
    lappend quoted "\"[string map {\\ \\\\ \" \\\"} $item]\""
  }
  return "\[[join $quoted {, }]\]"
}

set lines {}
foreach chain $new_chains {
  lappend lines [format {    {"index": %d, "clock": "%s", "scan_in": "%s", "scan_out": "%s", "length": %d, "inversions": %d, "flops": %s}} \
    [dict get $chain index] [dict get $chain clock] [dict get $chain scan_in] [dict get $chain scan_out] \
    [dict get $chain length] [dict get $chain inversions] [reorder_json_list [dict get $chain flops]]]
}
set fh [open $record_file w]
puts $fh "{\n  \"limit\": [dict get $record limit],\n  \"unscanned\": [reorder_json_list [dict get $record unscanned]],\n  \"chains\": \[\n[join $lines ",\n"]\n  \]\n}"
close $fh
