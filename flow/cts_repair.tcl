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

# TRUNK SINKS
# The tree builder hangs a few registers straight on its trunk nets, whose
# far ends see the slowest edges of the tree (u_scheduler.sum_valid had
# 152 ps at typical against the 150 ps allowed, and 0.35 ns in the estimate
# here, where leaf sinks stay under 0.1 ns). Each register clocked from a net
# that also drives tree buffers gets a leaf buffer of its own beside it.
# The estimate is renewed first, since insert_buffer stops on the stale one
# that legalization leaves (EST-0104).
estimate_parasitics -placement

# A buffer or inverter that the net feeds, other than a dummy load
proc tree_buffer {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]
            || !([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])} {
        return 0
    }
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_sinks {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || [string match *gcp* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [[sta::sta_to_db_net [get_nets -of_objects $pin]] getITerms] {
        if {[tree_buffer $iterm]} {
            lappend trunk_sinks $pin
            break
        }
    }
}
set index 0
foreach pin $trunk_sinks {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_trunk_sink_$index -net_name clknet_trunk_sink_$index
    incr index
}
utl::info FLW 940 "[llength $trunk_sinks] registers on trunk nets given a leaf buffer."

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
