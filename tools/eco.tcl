# timing ECO on the routed database: SLVT on failing paths, repair on extracted parasitics, route again, fill again
# written over 5_route.odb, with the routed database before it kept as 5_route_pre_eco.odb
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)

remove_fillers
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
# clock-path transitions first, so that the repair below times the tree as it stays; the bound keeps 1 ps of
# the 45 ps limit on the flow's extraction. A bound of 41 ps (run r112), meant to keep the sign-off's higher
# reading of long clock nets and the ECO's wiring in hand, added 20 clock buffers and left the ECO's hold at
# -5.0 ps on the flow's timing
source $::env(PROJECT_DIR)/flow/clock_mend.tcl
proc clock_mend_any { inst } { return 1 }
clock_mend 44 45 clock_mend_any clock_mend_ $::env(RESULTS_DIR)/clock_mend 4
source $::env(PROJECT_DIR)/flow/slvt_swap.tcl
# transitions aim 20% under their limit, since the sign-off extraction read a few long nets up to
# 180 ps where the flow's read them under 70 ps (r12)
repair_routed_timing -rounds 3 -setup_margin 5 -hold_margin 5 \
  -design_args {-slew_margin 20 -cap_margin 10} \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_worst_slack -max
report_worst_slack -min
exec cp $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_pre_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
