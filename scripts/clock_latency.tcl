#!/usr/bin/env tclsh
# Usage: scripts/clock_latency.tcl [-limit NS] DATABASE [SPEF]
# Without a SPEF the wires are estimated from the placement.

# openroad takes no arguments after its script, so a start from the shell
# runs the script again inside openroad with the arguments in the
# environment.
if {[info commands ord::get_db] eq ""} {
    set ::env(CLOCK_LATENCY_ARGS) $argv
    set status [catch {exec openroad -no_splash -exit [file normalize [info script]] >@ stdout 2>@ stderr}]
    exit $status
}

# ARGUMENTS
set limit 3.0
set arguments $::env(CLOCK_LATENCY_ARGS)
if {[lindex $arguments 0] eq "-limit"} {
    set limit [lindex $arguments 1]
    set arguments [lrange $arguments 2 end]
}
lassign $arguments database spef
if {$database eq "" || ![file isfile $database] || ($spef ne "" && ![file isfile $spef])} {
    puts "CLOCK LATENCY FAIL: need a database and optionally its SPEF, got '$arguments'"
    exit 1
}

# DESIGN AT THE SLOW CORNER
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $database
set ::clock_tree_built 1
source $root/constraints/sgm_engine_func.sdc
if {$spef ne ""} {
    read_spef $spef
} else {
    # The flow's own wire model, with the clock on Metal4 and Metal5.
    if {![info exists ::env(PLATFORM_DIR)]} {
        set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
    }
    source $root/flow/parasitics.tcl
    estimate_parasitics -placement
}

# SINKS
# Every register clock pin on clk and the clock pin of every macro. The clock
# gates are part of the tree and are not counted.
set sinks [dict create]
foreach pin [get_pins -quiet [all_registers -clock clk -clock_pins]] {
    dict set sinks [get_full_name $pin] $pin
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [get_pins [$inst getName]/A_CLK]
        dict set sinks [get_full_name $pin] $pin
    }
}

set latest 0.0
set earliest ""
set macros_latest 0.0
set macros_earliest ""
set count 0
set macro_count 0
foreach pin [dict values $sinks] {
    if {[lsearch -exact [get_property $pin clocks] [get_clocks clk]] < 0} {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        puts "CLOCK LATENCY FAIL: no clock arrival at [get_full_name $pin]"
        exit 1
    }
    if {$late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
    }
    if {$earliest eq "" || $early < $earliest} {
        set earliest $early
        set earliest_pin [get_full_name $pin]
    }
    if {[get_property $pin lib_pin_name] eq "A_CLK"} {
        set macros_latest [expr {max($macros_latest, $late)}]
        set macros_earliest [expr {$macros_earliest eq "" ? $early : min($macros_earliest, $early)}]
        incr macro_count
    }
    incr count
}
if {$count == 0 || $macro_count != 13} {
    puts "CLOCK LATENCY FAIL: found $count sinks on clk, $macro_count of them macro clock pins (13 expected)"
    exit 1
}

# RESULT
puts [format "clk sinks: %d, of them %d macro clock pins" $count $macro_count]
puts [format "latest arrival:   %.3f ns at %s" $latest $latest_pin]
puts [format "earliest arrival: %.3f ns at %s" $earliest $earliest_pin]
puts [format "macro clock pins: %.3f to %.3f ns" $macros_earliest $macros_latest]
if {$latest > $limit} {
    puts [format "CLOCK LATENCY FAIL: %.3f ns is above the limit of %.3f ns" $latest $limit]
    exit 1
}
puts [format "CLOCK LATENCY PASS: %.3f ns is within the limit of %.3f ns" $latest $limit]
