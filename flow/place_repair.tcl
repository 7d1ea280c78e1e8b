# REPAIR
# Repair runs once more on the legal placement, where the wires are known,
# and the cells it adds are legalized with the channel fences in force.
source $::env(FLOW_SCRIPTS)/channel_split.tcl
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
source $::env(FLOW_SCRIPTS)/fences.tcl
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3

# SUPPLY CHECK
source $::env(FLOW_SCRIPTS)/grid_check.tcl
