# times in ps, capacitance in fF

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::env(NCD_MODE)]} {
  set mode $::env(NCD_MODE)
}

# clocks
if {$mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
  set pcm_period 10000
} else {
  set core_period 689
  set ring_period 5000
  set pcm_period 2000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name pcm_clk -period $pcm_period [get_ports pcm_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode pins
# the flow leaves scan_en free so that shift paths get hold repair, sign-off holds both pins per mode
if {![info exists ::env(SIGNOFF_MODE)]} {
  # test mode only swaps reset sources, so the flow times the functional setting
  set_case_analysis 0 [get_ports test_mode]
  # scan enable changes only between shift and capture at the shift clock, so the flow gives it half a shift period
  set_max_delay 5000 -from [get_ports scan_en]
} else {
  if {$mode eq "shift"} {
    # shift mode: scan enable and test mode held at 1
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  } else {
    # functional mode: scan enable and test mode held at 0
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
}

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# design rules of the qualification overlay
set_max_transition 70 [current_design]
set_max_transition -clock_path 45 [all_clocks]

# qualification overlay, applied at every corner
# late cells 1.05 x 1.06, early cells 0.95 x 0.97, nets 5% both ways
# macros have only a typical view and get 10% on top of the cell derates (1.113 x 1.10, 0.9215 x 0.90)
set_timing_derate -late -cell_delay 1.113
set_timing_derate -early -cell_delay 0.9215
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  set cells [get_lib_cells */$macro]
  if {[llength $cells]} {
    set_timing_derate -late -cell_delay 1.224 $cells
    set_timing_derate -early -cell_delay 0.829 $cells
  }
}

# scan ports by the clock of their chain: chains 0 to 67 core, 68 pcm, 69 to 71 ring
proc scan_ports {first last} {
  set inputs {}
  set outputs {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend inputs "scan_in\[$chain\]"
    lappend outputs "scan_out\[$chain\]"
  }
  return [list $inputs $outputs]
}
set core_scan [scan_ports 0 67]
set pcm_scan [scan_ports 68 68]
set ring_scan [scan_ports 69 71]

if {$mode eq "shift"} {
  # every port in shift, timed against the core clock, and each scan port against its chain's clock
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max 3000 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready ring_in_* scan_en test_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready ring_in_* scan_en test_mode}]
  set_output_delay {*}$outside -max 3000 [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tid* ring_out_*}]
  set_output_delay {*}$outside -min 0 [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tid* ring_out_*}]
  foreach {clock ports} [list core_clk $core_scan pcm_clk $pcm_scan ring_clk $ring_scan] {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 3000 [get_ports [lindex $ports 0]]
    set_input_delay {*}$outside -min 0 [get_ports [lindex $ports 0]]
    set_output_delay {*}$outside -max 3000 [get_ports [lindex $ports 1]]
    set_output_delay {*}$outside -min 0 [get_ports [lindex $ports 1]]
  }
} else {
  # frame input, core_clk
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max 300 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
  set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
  set_output_delay {*}$outside -max 310 [get_ports s_axis_tready]
  set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

  # scan ports in functional mode, each against its chain's clock
  # only shift uses them, and the tester drives scan enable and test mode as static levels here
  set_input_delay {*}$outside -max 10 [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
  foreach {clock ports} [list core_clk $core_scan pcm_clk $pcm_scan ring_clk $ring_scan] {
    set scan_outside [at_mean_arrival $clock]
    set_input_delay {*}$scan_outside -max 10 [get_ports [lindex $ports 0]]
    set_input_delay {*}$scan_outside -min 0 [get_ports [lindex $ports 0]]
    set_output_delay {*}$scan_outside -max 10 [get_ports [lindex $ports 1]]
    set_output_delay {*}$scan_outside -min 0 [get_ports [lindex $ports 1]]
  }

  # pcm output, pcm_clk
  set outside [at_mean_arrival pcm_clk]
  set_input_delay {*}$outside -max 800 [get_ports m_axis_tready]
  set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
  set_output_delay {*}$outside -max 800 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tid*}]
  set_output_delay {*}$outside -min 0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tid*}]

  # register ring, ring_clk
  set outside [at_mean_arrival ring_clk]
  set_input_delay {*}$outside -max 2500 [get_ports ring_in_*]
  set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
  set_output_delay {*}$outside -max 2500 [get_ports ring_out_*]
  set_output_delay {*}$outside -min 0 [get_ports ring_out_*]
}

# memory loads
# weight rows and codebook entries are staged by ring writes, at most one a ring cycle, and committed by a
# later write, so the staged data is stable for at least two core cycles before a macro write; an assertion
# in the register file holds this
set_multicycle_path -setup 2 -from [get_cells {u_registers.gen_weight_stage* u_registers.gen_cb_stage*}] -to [get_pins {u_weight_read.gen_macro*/wd_in* u_codebook.gen_macro*/wd_in*}]
# memory loads: hold stays at the launch edge
set_multicycle_path -hold 1 -from [get_cells {u_registers.gen_weight_stage* u_registers.gen_cb_stage*}] -to [get_pins {u_weight_read.gen_macro*/wd_in* u_codebook.gen_macro*/wd_in*}]

# clock domain crossings
# every crossing goes through a two-flop synchronizer or a Gray-coded FIFO pointer, so the bound is one
# period of the faster clock, and hold between unrelated clocks is not a real check
foreach from {core_clk ring_clk pcm_clk} {
  foreach to {core_clk ring_clk pcm_clk} {
    if {$from eq $to} {
      continue
    }
    set bound [expr {min([get_property [get_clocks $from] period], [get_property [get_clocks $to] period])}]
    # asynchronous clocks: bounded, not timed against each other
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # asynchronous clocks: no hold relation
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

# asynchronous resets
# each reset is asserted asynchronously and released through its own synchronizer, and held for at least
# 100 ns, so the raw pin gets a bound of 2 ns and no hold check
foreach port {core_rst_n ring_rst_n pcm_rst_n} {
  # asynchronous reset input: bounded
  set_max_delay 2000 -ignore_clock_latency -from [get_ports $port]
  # asynchronous reset input: no hold relation
  set_false_path -hold -from [get_ports $port]
}
