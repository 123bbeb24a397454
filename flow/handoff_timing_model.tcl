source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# the model's checks carry the derates of the constraints, but its clock-to-output arcs do not,
# so a top must set the same cell derates to time those arcs as flat timing does
write_timing_model -library_name ncd_$::env(HANDOFF_CORNER) -cell_name ncd $::env(HANDOFF_LIB)
