source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# port delays count from the mean clock arrival, so the parasitics come first
foreach {corner spef} $::env(HANDOFF_SPEFS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(NCD_SDC)
write_sdc $::env(HANDOFF_SDC).part

# the driving cell is written with the name of the slow library, which no other corner has
set source [open $::env(HANDOFF_SDC).part]
set constraints [open $::env(HANDOFF_SDC) w]
while { [gets $source line] >= 0 } {
  regsub {^(set_driving_cell) -library \S+} $line {\1} line
  puts $constraints $line
}
close $source
close $constraints
file delete $::env(HANDOFF_SDC).part
