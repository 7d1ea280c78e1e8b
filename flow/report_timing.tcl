source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
if {[info exists ::env(REPORT_TREE_BUILT)]} {
    set ::clock_tree_built 1
}

# The functional mode as sign-off reads it, test pins held by case analysis.
# The stage's own SDC is not read first, because OpenSTA can crash once an
# input delay with a reference pin is replaced.
source $::env(CONSTRAINTS_DIR)/sgm_engine_func.sdc
set spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef
if {[file exists $spef]} {
    read_spef $spef
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# SUMMARY
report_wns -max -digits 3
report_tns -max -digits 3
report_wns -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

# WORST PATHS
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 3
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 3 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay max -scenes slow -from [get_ports {sum_credit[0]}] \
    -format full_clock_expanded -fields {fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 3

# HOLD DECISION
# The decision flops and the cost_ready port keep 0.3 ns of setup slack for
# the ECO revision.
set decision [get_cells {u_scheduler.g_decision* u_scheduler.cost_ready*}]
puts "decision flops: [llength $decision]"
report_checks -path_delay max -scenes slow -to $decision -group_path_count 5 -endpoint_path_count 1 \
    -format end -digits 3
