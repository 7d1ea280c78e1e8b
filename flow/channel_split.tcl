# SPLIT NETS THAT SERVE TWO CHANNELS
# The write data of a path, and some repair trees, reach the macros of both
# of the path's channels. Routed as one net, such a net runs straight over
# the macros between the channels, where Metal2 to Metal4 are blocked, and
# global routing overflowed there. Each channel therefore gets its own buffer
# beside the pins it drives, so that the net reaches every channel through
# the mouth and the wire between the mouths runs west of the column. Buffers
# stacked at the mouth itself left the last global routing overflows there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_x [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set column_x [expr {min($column_x, [[$inst getBBox] xMin])}]
    }
}
set fences {}
foreach group [$block getGroups] {
    if {[$group getRegion] ne "NULL"} {
        lappend fences $group [lindex [[$group getRegion] getBoundaries] 0]
    }
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set buffer_height [$buffer_master getHeight]

set splits {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        continue
    }
    set channels [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst getGroup] ne "NULL"} {
            dict lappend channels [[$inst getGroup] getName] $iterm
        } elseif {[[$inst getMaster] isBlock]} {
            set pin [$iterm getBBox]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set nearest ""
            set distance ""
            foreach {group box} $fences {
                set inside_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
                if {$distance eq "" || abs($inside_y - $y) < $distance} {
                    set distance [expr {abs($inside_y - $y)}]
                    set nearest [$group getName]
                }
            }
            dict lappend channels $nearest $iterm
        }
    }
    if {[dict size $channels] > 1} {
        lappend splits $net $channels
    }
}

set count 0
set index 0
foreach {net channels} $splits {
    dict for {name loads} $channels {
        set group [$block findGroup $name]
        set box [lindex [[$group getRegion] getBoundaries] 0]
        set load_x [lmap load $loads {expr {([[$load getBBox] xMin] + [[$load getBBox] xMax]) / 2}}]
        set load_y [lmap load $loads {expr {([[$load getBBox] yMin] + [[$load getBBox] yMax]) / 2}}]
        set x [expr {max([tcl::mathop::+ {*}$load_x] / [llength $load_x], $column_x + round(2 * $dbu))}]
        set y [expr {[tcl::mathop::+ {*}$load_y] / [llength $load_y]}]
        set y [expr {min(max($y, [$box yMin]), [$box yMax] - $buffer_height)}]

        # Names continue after the buffers of earlier stages
        while {[$block findInst "channel_split_$index"] ne "NULL" || [$block findNet "channel_split_net_$index"] ne "NULL"} {
            incr index
        }
        set buffer [odb::dbInst_create $block $buffer_master "channel_split_$index"]
        set output [odb::dbNet_create $block "channel_split_net_$index"]
        foreach load $loads {
            $load disconnect
            $load connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation [expr {min($x, [$box xMax] - [$buffer_master getWidth])}] $y
        $buffer setPlacementStatus PLACED
        $group addInst $buffer
        incr count
    }
}
utl::info FLW 940 "[expr {[llength $splits] / 2}] nets split into $count channel buffers."
