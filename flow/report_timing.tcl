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

# CORNERS
# The flow loads slow and fast. A report at one corner alone (CORNERS set to
# that corner on the make command line) takes setup and hold there.
set corners $::env(CORNERS)
set setup_scene [lindex $corners 0]
set hold_scene [lindex $corners end]
foreach {scene} $corners {
    if {$scene eq "slow"} { set setup_scene slow }
    if {$scene eq "fast"} { set hold_scene fast }
}
puts "setup at $setup_scene, hold at $hold_scene"

# SUMMARY
report_worst_slack -max -digits 3
report_wns -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_wns -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

# WORST PATHS
report_checks -path_delay max -scenes $setup_scene -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 3
report_checks -path_delay max -scenes $setup_scene -path_group clk -group_path_count 3 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay max -scenes $setup_scene -from [get_ports {sum_credit[0]}] \
    -format full_clock_expanded -fields {fanout} -digits 3
report_checks -path_delay min -scenes $hold_scene -group_path_count 5 -format end -digits 3

# HOLD DECISION
# The decision flops and the cost_ready port keep 0.3 ns of setup slack for
# the ECO revision.
set decision [get_cells {u_scheduler.g_decision* u_scheduler.cost_ready*}]
puts "decision flops: [llength $decision]"
report_checks -path_delay max -scenes $setup_scene -to $decision -group_path_count 5 -endpoint_path_count 1 \
    -format end -digits 3

# FAILING ENDPOINTS BY UNIT
# Each failing endpoint's worst path, counted by the top-level unit of its
# start and end point (the first part of the flat name; "top" for the
# block's own ports and cells).
proc unit_of {name} {
    set name [string trimleft $name "\\"]
    set first [lindex [split $name "./"] 0]
    if {[string match "u_*" $first]} {
        return $first
    }
    return top
}
foreach {kind scene} [list max $setup_scene min $hold_scene] {
    set counts [dict create]
    set failing 0
    foreach path [find_timing_paths -path_delay $kind -scenes $scene -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set from [unit_of [get_full_name [get_property $path startpoint]]]
        set to [unit_of [get_full_name [get_property $path endpoint]]]
        dict incr counts "$from -> $to"
        incr failing
    }
    puts "failing $kind endpoints at $scene: $failing"
    foreach key [lsort [dict keys $counts]] {
        puts [format "  %-50s %6d" $key [dict get $counts $key]]
    }
}
