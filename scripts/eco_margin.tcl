#!/usr/bin/env tclsh
# Usage: scripts/eco_margin.tcl [-limit NS] SIGNOFF_FOLDER
# Setup slack of the hold-decision flops, cost_ready and the path from
# sum_credit[0] to cost_ready, on the layout, Liberty and extraction that a
# sign-off run read at the slow corner (SIGNOFF_FOLDER is its --out folder).

if {[info commands ord::get_db] eq ""} {
    set ::env(ECO_MARGIN_ARGS) $argv
    set status [catch {exec openroad -no_splash -exit [file normalize [info script]] >@ stdout 2>@ stderr}]
    exit $status
}

proc fail {message} {
    puts "ECO MARGIN FAIL: $message"
    exit 1
}

# ARGUMENTS
set limit 0.3
set arguments $::env(ECO_MARGIN_ARGS)
if {[lindex $arguments 0] eq "-limit"} {
    set limit [lindex $arguments 1]
    set arguments [lrange $arguments 2 end]
}
set folder [lindex $arguments 0]
set settings [lindex [glob -nocomplain $folder/timing/func/slow_*/sta.tcl] 0]
if {$folder eq "" || $settings eq ""} {
    fail "no sign-off timing run of the func mode at slow under '$folder'"
}

# SIGN-OFF'S INPUTS
# The run's own settings name the database, Liberty, SPEF and SDC.
namespace eval ::so {}
set file [open $settings]
foreach line [split [read $file] \n] {
    if {[regexp {^set ::so::(odb|libs|spef|sdc|vars|root) } $line]} {
        eval $line
    }
}
close $file
foreach name {odb libs spef sdc vars root} {
    if {![info exists ::so::$name]} {
        fail "$settings does not set ::so::$name"
    }
    set so($name) [set ::so::$name]
}
foreach path [concat $so(odb) $so(libs) $so(spef)] {
    if {![file isfile $path]} {
        fail "$path, read by sign-off, is missing"
    }
}

# DESIGN AT THE SLOW CORNER
foreach lib $so(libs) {
    read_liberty $lib
}
read_db $so(odb)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $so(spef)] 1]
read_spef $so(spef)
sta::set_path_divider /
set ::clock_tree_built 1
foreach {name value} $so(vars) {
    set ::$name $value
    set ::env($name) $value
}
cd $so(root)
foreach sdc $so(sdc) {
    source $sdc
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation

# ENDPOINTS
set flops [get_cells -quiet {u_scheduler.g_decision* u_scheduler.cost_ready*}]
if {![llength $flops]} {
    fail "the hold-decision flops were not found"
}
set status 0
set worst ""
set ends {}
foreach path [find_timing_paths -path_delay max -to $flops -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set ends [lsort -real -index 1 $ends]
foreach end [lrange $ends 0 9] {
    puts [format "  %-60s %8.4f" {*}$end]
}
if {[llength $ends]} {
    lassign [lindex $ends 0] worst_end worst
}
if {$worst eq ""} {
    fail "no timed path ends at the hold-decision flops"
}
set credit [find_timing_paths -path_delay max -from [get_ports {sum_credit[0]}] -to [get_cells -quiet u_scheduler.cost_ready*]]
if {![llength $credit]} {
    fail "no timed path from sum_credit\[0\] to the cost_ready flop"
}
set credit_slack [get_property [lindex $credit 0] slack]
puts [format "  %-60s %8.4f" "sum_credit\[0\] to [get_full_name [get_property [lindex $credit 0] endpoint]]" $credit_slack]

# VERDICT
foreach {name slack} [list "hold decision ($worst_end)" $worst "sum_credit\[0\] to cost_ready" $credit_slack] {
    if {$slack < $limit} {
        puts [format "ECO MARGIN FAIL: %s keeps %.4f ns, under %.3f ns" $name $slack $limit]
        set status 1
    } else {
        puts [format "ECO MARGIN PASS: %s keeps %.4f ns, at least %.3f ns" $name $slack $limit]
    }
}
exit $status
