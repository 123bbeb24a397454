# the layout tool's timer takes the inputs of a gate that carry one signal as switching together, and sign-off's
# timer takes them one at a time; one at a time brought r23's worst setup slack from 1.1 ps to 0.06 ps of sign-off's
set_joint_inputs 0
source $::env(PROJECT_DIR)/flow/timing_summary.tcl
