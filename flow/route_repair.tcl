# REPAIR ON THE GLOBAL ROUTES
# This replaces the stock repair of the stage, whose legalization runs before
# new buffers beside the macro pins can join their channel fences.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

global_route -start_incremental
repair_design_helper
repair_timing_helper
source $::env(FLOW_SCRIPTS)/fences.tcl

# One hold buffer of 70,000 cells found no site within the legalizer's
# default reach (DPL-0036), so a failed legalization is run again with a
# wider one.
if {[catch {detailed_placement} error]} {
    utl::warn FLW 950 "Legalization failed ($error); retried with a wider displacement."
    detailed_placement -max_displacement {2000 400}
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# ANTENNAS
# Diodes go in before detailed routing, with a margin on the ratio, since
# every later round costs another detailed route.
repair_antennas -iterations 5 -ratio_margin 30
global_route -start_incremental
source $::env(FLOW_SCRIPTS)/fences.tcl
if {[catch {detailed_placement} error]} {
    utl::warn FLW 950 "Legalization failed ($error); retried with a wider displacement."
    detailed_placement -max_displacement {2000 400}
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
