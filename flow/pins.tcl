# pin sides: frame input west, pcm output east, ring north, test south
# every pin lands where rows reach the die edge, so its first buffer stands beside it

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]

set tier_h 84.0
set tier_street [expr {($die_h - 2 * $core_y - 3 * $tier_h) / 2.0}]
set lower_street [list [expr {$core_y + $tier_h + 1}] [expr {$core_y + $tier_h + $tier_street - 1}]]
set upper_street [list [expr {$die_h - $core_y - $tier_h - $tier_street + 1}] [expr {$die_h - $core_y - $tier_h - 1}]]
set west_street_x [expr {$core_x + 4 * 16.72 + 2 * 10.0}]
set east_street_x [expr {$west_street_x + 20.0 + 8 * 33.25 + 4 * 10.0}]
set west_street [list [expr {$west_street_x + 1}] [expr {$west_street_x + 19}]]
set east_street [list [expr {$east_street_x + 1}] [expr {$east_street_x + 19}]]

proc span {side range} {
  return "$side:[lindex $range 0]-[lindex $range 1]"
}

# frame input and the core clock, west
set_io_pin_constraint -pin_names {core_clk core_rst_n} -region [span left $lower_street]
set_io_pin_constraint -pin_names [concat [get_ports s_axis_tdata*] [get_ports {s_axis_tvalid s_axis_tlast s_axis_tready}]] -region [span left $upper_street]

# pcm output, east
set_io_pin_constraint -pin_names {pcm_clk pcm_rst_n m_axis_tready m_axis_tvalid m_axis_tlast} -region [span right $lower_street]
set_io_pin_constraint -pin_names [concat [get_ports m_axis_tdata*] [get_ports m_axis_tid*]] -region [span right $upper_street]

# ring, north, above the west street
set_io_pin_constraint -pin_names [concat [get_ports ring_*]] -region [span top $west_street]

# test, south, below both streets
# chains are stitched in slices from west to east, so the lower half of the core chains ends in the west, and so do the ring chains beside the ring node
set west_scan {scan_en test_mode}
set east_scan {}
for {set chain 0} {$chain < 72} {incr chain} {
  if {$chain < 34 || $chain > 68} {
    lappend west_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend east_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set_io_pin_constraint -pin_names [get_ports $west_scan] -region [span bottom $west_street]
set_io_pin_constraint -pin_names [get_ports $east_scan] -region [span bottom $east_street]
