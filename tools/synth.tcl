# gatesyn script: rtl to a mapped netlist at the slow corner
# words: OUT_DIR, then the rtl files

set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set threads 8
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# libraries: LVT logic, macros last
foreach group {INVBUF_LVT_SS_nldm_220122 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
  read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# the port driver of the constraints is an RVT buffer, read for timing only
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# cells: no scan-less high-drive flop, no weak cells, flops swapped for scan cells in layout
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* DFFHQx4* DFFLQ* DFFLQN* DHL* DLL* *_ASAP7_75t_R}

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
# registers that hold behind an enable get clock gates; their test enable is tied low here and taken to
# scan_en after the floorplan
set_clock_gating -cells ICGx1_ASAP7_75t_L

# replicated select registers of the weight and activation trees stay apart
set_register_copies -max_fanout 16

read_rtl -top ncd {*}$rtl_files
link_design ncd

read_sdc -read_dir /opt/signoff [file join [file dirname [info script]] .. constraints ncd.sdc]

synthesize -effort medium -stages $out_dir/stages

report_results
report_wns
report_tns
stat
write_netlist $out_dir/synth.v
