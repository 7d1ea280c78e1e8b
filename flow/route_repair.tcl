# INCREMENTAL ROUTE
# The incremental route reroutes only the nets that changed, and in run 23
# it ended with overflow (GRT-0116) after the diodes, where the first route
# of the stage had none. Every net is then routed again from the
# repaired placement, and congestion left after that stops the stage.
proc end_incremental_route {report} {
    if {[catch {global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report.rpt} error]} {
        utl::warn FLW 952 "Incremental global route failed ($error), every net routed again."
        global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/${report}_full.rpt
    }
}

# REPAIR ON THE GLOBAL ROUTES
# This replaces the stock repair of the stage, whose legalization runs before
# new buffers beside the macro pins can join their channel fences.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The resizer legalizes its hold buffers as it goes. A buffer at a macro
# input then lies in an exclusive fence it does not belong to and found no
# site within reach (DPL-0036, hold29474 in run 8), so the fences are lifted
# for the repair and the new cells join them afterwards.
source $::env(FLOW_SCRIPTS)/fences_lift.tcl
global_route -start_incremental
repair_design_helper
repair_timing_helper
source $::env(FLOW_SCRIPTS)/fences_restore.tcl
source $::env(FLOW_SCRIPTS)/fences.tcl

if {[catch {detailed_placement} error]} {
    utl::warn FLW 950 "Legalization failed ($error); retried with a wider displacement."
    detailed_placement -max_displacement {2000 400}
}
end_incremental_route congestion_post_repair

# ANTENNAS
# Diodes go in before detailed routing, with a margin on the ratio, since
# every later round costs another detailed route.
source $::env(FLOW_SCRIPTS)/fences_lift.tcl
repair_antennas -iterations 5 -ratio_margin 30
source $::env(FLOW_SCRIPTS)/fences_restore.tcl
global_route -start_incremental
source $::env(FLOW_SCRIPTS)/fences.tcl
if {[catch {detailed_placement} error]} {
    utl::warn FLW 950 "Legalization failed ($error); retried with a wider displacement."
    detailed_placement -max_displacement {2000 400}
}
end_incremental_route congestion_post_antennas
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
