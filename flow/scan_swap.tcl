set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable == "NULL" } {
  error "scan swap: the block has no port scan_en"
}
set scan_enable_net [$scan_enable getNet]
if { $scan_enable_net == "NULL" } {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# plain flops become scan flops of the same drive, async-reset flops stay out
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavor] } {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    if { $scan_master == "NULL" } {
      error "scan swap: no SDFHx${drive}_ASAP7_75t_${flavor} in the libraries"
    }
    # swapMaster refuses masters with more pins, so the flop is rebuilt in place
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if { $net != "NULL" } {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    set inst $scan_inst
    [$inst findITerm SE] connect $scan_enable_net
    incr swapped
  } elseif { [regexp {^DFFASRHQN} $master_name] } {
    incr kept
  } elseif { [regexp {^DFF} $master_name] } {
    # any other register would leave a hole in the chains
    error "scan swap: [$inst getName] is a $master_name, which has no scan equivalent here"
  }
}

puts "scan swap: $swapped flops to SDFH, $kept asynchronous-reset flops left unscanned"

# clock gates that synthesis adds have their test enable tied low, so in shift their registers would miss
# clocks; they take scan_en, as the gates of the rtl do
set gates {}
foreach inst [$block getInsts] {
  if { [regexp {^ICG} [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set opened 0
foreach inst $gates {
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if { $net == "NULL" || $net eq $scan_enable_net } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" } {
    error "scan swap: test enable of [$inst getName] has no driver"
  }
  if { ![regexp {^TIELO} [[$driver getMaster] getName]] } {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable_net
  incr opened
  if { [llength [$net getITerms]] == 1 } {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
puts "scan swap: $opened clock gates take scan_en as their test enable"
