# REPAIR ON THE GLOBAL ROUTES
# This replaces the stock repair of the stage, whose legalization runs before
# new buffers beside the macro pins can join their channel fences.
#
# The resizer legalizes its hold buffers as it goes. A buffer at a macro
# input then lies in an exclusive fence it does not belong to and found no
# site within reach (DPL-0036, hold29474 in run 8), so the fences are lifted
# for the repair and the new cells join them afterwards.
#
# The incremental route reroutes only the nets that changed and cannot move
# the others out of the way. When it ends with overflow (GRT-0116, run 29's
# second round) every net is routed again from the repaired placement, and
# congestion left after that stops the stage. The round returns 1 then.
proc repair_round {report} {
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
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
    if {[catch {global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report.rpt} error]} {
        utl::warn FLW 952 "Incremental global route failed ($error), every net routed again."
        global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/${report}_full.rpt
        return 1
    }
    return 0
}

repair_round congestion_post_repair

# SECOND ROUND
# The first round judges the nets that it changes before they are routed.
# On the routes that followed, run 26 read setup -0.221 ns against the
# round's own -0.070 ns (the scheduler's queue clock-gate enables, driven
# through an o21ai_1 at a 0.94 ns slew, and lane 1's carries) and hold
# -0.050 ns. A second round repairs on those routes, and a third one on the
# new routes when the second had to route every net again.
if {[repair_round congestion_post_repair2]} {
    repair_round congestion_post_repair3
}

# ANTENNAS
# Diodes go in after the detailed route only (flow/route_fences.tcl). In
# runs 23 and 24 the incremental route that legalized the diodes placed here
# ended with overflow (GRT-0116), and routing every net again instead left
# setup at -0.179 ns and 243 antenna violations.
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
