# The flow times the functional mode with scan_en and test_mode left free.
set ::test_pins_free 1
source $::env(CONSTRAINTS_DIR)/sgm_engine_func.sdc

# ECO MARGIN
# The ECO revision adds the pause and the second credit to the hold
# decision, so the flow closes the paths into the decision flops and
# cost_ready 0.3 ns short of the period. Sign-off times them at the full
# period.
set decision_flops [get_cells -quiet {u_scheduler.g_decision* u_scheduler.cost_ready*}]
if {![llength $decision_flops]} {
    error "The hold-decision flops were not found."
}
set_max_delay 7.2 -to $decision_flops
