# clock trunks run on M6 and M7, so the tree is built with their resistance, not the platform's estimate
set_wire_rc -clock -layer M6

# macro clock pins leave their nets while the tree is built
# the tree builder would give the macros a tree of their own, clocked about 110 ps after their registers,
# so they are hung on the register tree once it stands
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::macro_clock_pins] macro clock pins taken off their nets"
