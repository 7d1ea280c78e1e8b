foreach lib $::env(POWER_LIBERTY) {
    read_liberty $lib
}
read_db $::env(POWER_DATABASE)
read_spef $::env(POWER_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(POWER_SDC)

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

# ANNOTATION
# A pin of the clock network takes its clock's activity rather than the
# record's. Every clock gate is open while scan_en is high, so that is the
# rate that the record shows, and these pins are counted apart.
set pins 0
set recorded 0
set clocked 0
set missed [open $::env(POWER_UNANNOTATED) w]
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        set origin [lindex [get_property $pin activity] 2]
        if {$origin eq "vcd"} {
            incr recorded
        } elseif {$origin eq "clock"} {
            incr clocked
        } else {
            puts $missed "[get_full_name $pin] $origin"
        }
    }
}
close $missed
puts "PINS $recorded recorded $clocked clock of $pins"

report_power
