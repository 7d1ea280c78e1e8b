# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival, which exists
# only now that the tree is built, so the flow constraints are read again.
set ::clock_tree_built 1
source $::env(REPAIR_SDC_FILE)
estimate_parasitics -placement

# CHANNEL FENCES
source $::env(FLOW_SCRIPTS)/fences_restore.tcl
source $::env(FLOW_SCRIPTS)/fences.tcl
source $::env(FLOW_SCRIPTS)/channel_split.tcl
detailed_placement

# CLOCK TREE
report_clock_skew -setup -digits 3

# REPAIR
# Setup and hold together, the hold with the flow's margin. The buffers that
# land beside the macro pins join their channel before legalization.
estimate_parasitics -placement
repair_timing_helper
source $::env(FLOW_SCRIPTS)/fences.tcl
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# MACRO CLOCK ARRIVAL
# The read capture wants the macros clocked early and the select and address
# paths from the hold decision want them late. Both worst paths are shown.
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
report_checks -path_delay max -through [get_pins -of_objects $macros -filter "direction == output"] \
    -format full_clock_expanded -digits 3
report_checks -path_delay max -to [get_pins -of_objects $macros -filter "direction == input"] \
    -format full_clock_expanded -digits 3
