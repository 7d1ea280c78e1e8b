# GATED BRANCH BUFFERS
# Under each clock gate copy the tree builder hangs its largest buffer,
# sg13g2_buf_16, as the root of the copy's net and as each of two leaf
# buffers, though a leaf drives four registers and the root two buffers
# (run 16: 1,367 of the 1,381 copies, with 4,143 such buffers of 0.19 mm2).
# Each buffer in a gate copy's branch, other than a dummy load, becomes an
# sg13g2_buf_4 in the same place, and an sg13g2_buf_8 where the buf_4
# would leave a slew above 0.1 ns at the slow corner on its net, so that the
# branches' clock pins stay well under the 150 ps allowed at typical.
set branch_slew_limit 0.1
set block [ord::get_db_block]
set branch_buffers {}
foreach inst [$block getInsts] {
    if {![string match *gcp* [[$inst getMaster] getName]]} {
        continue
    }
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set sink [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$sink getMaster] getName]]} {
                continue
            }
            set output [[$sink findITerm X] getNet]
            if {$output eq "NULL"} {
                continue
            }
            lappend branch_buffers $sink
            lappend nets $output
        }
    }
}
proc branch_slew {buffer} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$buffer getName]/X]]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
foreach buffer $branch_buffers {
    $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
}
estimate_parasitics -placement
set upsized 0
foreach buffer $branch_buffers {
    if {[branch_slew $buffer] > $branch_slew_limit} {
        $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
        incr upsized
    }
}
estimate_parasitics -placement
set worst 0.0
foreach buffer $branch_buffers {
    set worst [expr {max($worst, [branch_slew $buffer])}]
}
utl::info FLW 941 "[llength $branch_buffers] buffers in the clock gate copies' branches: [expr {[llength $branch_buffers] - $upsized}] sg13g2_buf_4, $upsized sg13g2_buf_8; worst slew on their nets [format %.3f $worst] ns at slow."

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
