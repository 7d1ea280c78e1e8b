set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]
set core_llx [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# LOGIC REGION
# Pins stay west of the macro column. The region is cut into one stripe a
# lane, lane 0 next to the column.
set column_x $die_urx
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set column_x [expr {min($column_x, [lindex [$inst getLocation] 0] / double($dbu))}]
    }
}
set lanes 4
set stripe [expr {($column_x - $core_llx) / $lanes}]
set middle [expr {$column_x - $stripe * $lanes / 2}]

# Places pins evenly from first to last along one edge, on the track grid of
# the layer that leaves that edge.
proc spread_pins {names edge first last} {
    set block [ord::get_db_block]
    set top [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
    set count [llength $names]
    set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
    set index 0
    foreach name $names {
        set position [expr {$first + $index * $step}]
        switch $edge {
            north {
                set x [expr {round($position / 0.48) * 0.48}]
                place_pin -pin_name $name -layer Metal4 -location [list $x $top] \
                    -pin_size {0.2 1.0} -force_to_die_boundary
            }
            south {
                set x [expr {round($position / 0.48) * 0.48}]
                place_pin -pin_name $name -layer Metal4 -location [list $x 0] \
                    -pin_size {0.2 1.0} -force_to_die_boundary
            }
            west {
                set y [expr {round($position / 0.42) * 0.42}]
                place_pin -pin_name $name -layer Metal3 -location [list 0 $y] \
                    -pin_size {1.0 0.2} -force_to_die_boundary
            }
        }
        incr index
    }
}

proc bus {name high low} {
    set names {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# NORTH AND SOUTH
# Each lane's costs enter above its stripe and its sums leave below it, most
# significant bit to the west. A tenth of each stripe stays free at both ends.
for {set lane 0} {$lane < $lanes} {incr lane} {
    set west [expr {$column_x - ($lane + 1) * $stripe + 0.1 * $stripe}]
    set east [expr {$column_x - $lane * $stripe - 0.1 * $stripe}]
    spread_pins [bus cost_data [expr {40 * $lane + 39}] [expr {40 * $lane}]] north $west $east
    spread_pins [bus sum_data [expr {80 * $lane + 79}] [expr {80 * $lane}]] south $west $east
}

# The handshake and credit pins sit between lanes 2 and 1, above and below
# the scheduler.
spread_pins {cost_valid cost_ready} north [expr {$middle - 3}] [expr {$middle + 3}]
spread_pins {sum_valid sum_credit[1] sum_credit[0] sum_pause} south [expr {$middle - 6}] [expr {$middle + 6}]

# WEST
# Clocks, resets, the register port and scan, centred on the edge.
set west_pins [concat \
    [bus scan_out 7 0] [bus scan_in 7 0] {test_mode scan_en} \
    [bus reg_rdata 31 0] {reg_ack} [bus reg_wdata 31 0] [bus reg_addr 2 0] \
    {reg_write reg_req reg_rst_n reg_clk clk rst_n}]
set pitch 2.52
set span [expr {$pitch * ([llength $west_pins] - 1)}]
spread_pins $west_pins west [expr {$die_ury / 2 - $span / 2}] [expr {$die_ury / 2 + $span / 2}]
