# clock trunks: every clock net that reaches no register or macro clock pin keeps to M6 and M7,
# short ones from a clock gate to the root buffer of its tree too
set trunks {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {([$master getType] eq "BLOCK" && $pin in {clk wclk rclk}) || ([regexp {^(SDF|DFF|ASYNC)} [$master getName]] && $pin eq "CLK")} {
        set leaf 1
        break
      }
    }
  }
  if {!$leaf} {
    lappend trunks [$net getName]
  }
}
puts "trunk nets held to M6 and M7: [llength $trunks]"
set_net_routing -layers M6-M7 [get_nets $trunks]
