# timing of a saved stage, at the slow and fast corners
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {slew cap fanout} -format end
report_checks -path_delay max -path_group core_clk -fields {slew cap fanout input_pins} -digits 1
report_checks -path_delay max -path_group core_clk -fields {fanout} -digits 1 -group_path_count 40 -format end
