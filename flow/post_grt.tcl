# power recovery on global routes: buffers and sizes that slack no longer needs go back, keeping 10 ps of
# setup slack (1.5% of the period) for the difference between estimated and extracted wires
source $::env(PROJECT_DIR)/flow/clock_spacing.tcl
global_route -start_incremental
estimate_parasitics -global_routing
report_design_area
repair_timing -recover_power 100 -setup_margin 10 -verbose
detailed_placement
report_design_area

# tree cells that the repairs' legalization put beside their driver move off again; their nets are routed
# anew with the rest, and the guides written once more for the detailed router
clock_spacing_legalized 10
source $::env(PROJECT_DIR)/flow/congestion_relief.tcl
file delete -force $::env(REPORTS_DIR)/congestion_final.txt
set overflow [congestion_route $::env(REPORTS_DIR)/congestion_post_recover_power.rpt]

# edges over capacity
congestion_relief $::env(REPORTS_DIR)/congestion_post_recover_power.rpt $overflow 40 3
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
