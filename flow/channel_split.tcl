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

# The channel of a fenced cell's pin, or of a macro pin by its height
proc pin_channel {iterm fences} {
    set inst [$iterm getInst]
    if {[$inst getGroup] ne "NULL"} {
        return [[$inst getGroup] getName]
    }
    if {![[$inst getMaster] isBlock]} {
        return ""
    }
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
    return $nearest
}

proc channel_buffer {net loads group column_x} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set load_x [lmap load $loads {expr {([[$load getBBox] xMin] + [[$load getBBox] xMax]) / 2}}]
    set load_y [lmap load $loads {expr {([[$load getBBox] yMin] + [[$load getBBox] yMax]) / 2}}]
    set x [expr {max([tcl::mathop::+ {*}$load_x] / [llength $load_x], $column_x + round(2 * $dbu))}]
    set y [expr {[tcl::mathop::+ {*}$load_y] / [llength $load_y]}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax] - [$buffer_master getHeight])}]

    # Names continue after the buffers of earlier stages
    set index 0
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
}

set splits {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        continue
    }
    set channels [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set channel [pin_channel $iterm $fences]
            if {$channel ne ""} {
                dict lappend channels $channel $iterm
            }
        }
    }
    if {[dict size $channels] > 1} {
        lappend splits $net $channels
    }
}

set count 0
foreach {net channels} $splits {
    dict for {name loads} $channels {
        channel_buffer $net $loads [$block findGroup $name] $column_x
        incr count
    }
}
utl::info FLW 940 "[expr {[llength $splits] / 2}] nets split into $count channel buffers."

# ONE ENTRY FOR EACH SIGNAL
# Repair can bring one signal into a channel on two nets, one ahead of a
# buffer in front of the mouth and one behind it (read_pending[1] reached an
# upper-right channel both ways). The channel loads of such a signal are put
# behind one buffer in the channel, fed from the entering net nearest the
# signal's driver, so that the signal crosses the mouth once.
proc buffer_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
                return [[[$iterm getInst] findITerm A] getNet]
            }
        }
    }
    return "NULL"
}

set entries [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        continue
    }
    set source ""
    set channels [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [pin_channel $iterm $fences]
        } elseif {[$iterm isInputSignal]} {
            set channel [pin_channel $iterm $fences]
            if {$channel ne ""} {
                dict lappend channels $channel $iterm
            }
        }
    }
    dict for {channel loads} $channels {
        if {$channel eq $source} {
            continue
        }
        set root $net
        set depth 0
        while {[set input [buffer_input $root]] ne "NULL" && $depth < 100} {
            set root $input
            incr depth
        }
        dict lappend entries [list [$root getName] $channel] [list $depth $net $loads]
    }
}

set merged 0
dict for {key nets} $entries {
    if {[llength $nets] < 2} {
        continue
    }
    set nets [lsort -integer -index 0 $nets]
    set loads {}
    foreach entry $nets {
        lappend loads {*}[lindex $entry 2]
    }
    channel_buffer [lindex $nets 0 1] $loads [$block findGroup [lindex $key 1]] $column_x

    # A buffer left without loads goes, with the buffers ahead of it that
    # fed nothing else.
    foreach entry [lrange $nets 1 end] {
        set net [lindex $entry 1]
        while {1} {
            set loaded 0
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set loaded 1
                } elseif {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$loaded || $driver eq "" || [buffer_input $net] eq "NULL"} {
                break
            }
            set input [buffer_input $net]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $input
        }
    }
    incr merged
}
utl::info FLW 942 "$merged signals that entered a channel more than once given one channel buffer each."
