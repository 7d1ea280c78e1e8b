source $::env(FLOW_SCRIPTS)/fences_restore.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
