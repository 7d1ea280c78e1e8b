source $::env(FLOW_SCRIPTS)/fences_lift.tcl
source $::env(FLOW_SCRIPTS)/gate_clones.tcl
