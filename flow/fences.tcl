set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_x [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set column_x [expr {min($column_x, [[$inst getBBox] xMin])}]
    }
}

# The channel cells were fixed for global placement only. From here on the
# legalizer may move them within their fence, around repair cells.
set fences {}
foreach group [$block getGroups] {
    if {[$group getRegion] ne "NULL"} {
        lappend fences $group [lindex [[$group getRegion] getBoundaries] 0]
        foreach inst [$group getInsts] {
            if {[$inst getPlacementStatus] eq "FIRM"} {
                $inst setPlacementStatus PLACED
            }
        }
    }
}

# CELLS IN THE MACRO COLUMN
# The placer, repair and the clock tree leave cells in the column, many of
# them over a macro. A buffer or hold delay cell that serves one channel (its
# macro pins or fenced cells, directly or through other such cells) joins
# that channel's fence, and so does an antenna diode. Every other cell moves
# west of the column, where legalization finds it a row; the placer's
# displacement limit would not reach that far. The moved cells are staggered
# over a band of 16 slots, 6 um apart, because thousands of them on one line
# took the legalizer about 50 minutes.
#
# A buffer up to 100 um west of the column that feeds nothing but one channel
# joins it too, since a write-data bit that repair split in front of the
# mouth crossed it twice. A buffer in the column that also feeds cells
# outside moves west instead, because inside the fence both its input and
# its output would cross the mouth. A dummy load of the clock tree goes with
# the buffer that drives it. A buffer in a fence that feeds two channels
# leaves it, because its net would have to cross the macros between them.
proc nearest_fence {y fences} {
    set nearest ""
    set distance ""
    foreach {group box} $fences {
        set inside_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
        if {$distance eq "" || abs($inside_y - $y) < $distance} {
            set distance [expr {abs($inside_y - $y)}]
            set nearest $group
        }
    }
    return $nearest
}

proc channel_loads {inst joining fences column_x} {
    set channels [dict create]
    set outside 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal] || [dummy_load [$load getInst]]} {
                continue
            }
            set next [$load getInst]
            set pin [$load getBBox]
            if {[$next getGroup] ne "NULL"} {
                dict set channels [[$next getGroup] getName] 1
            } elseif {[dict exists $joining [$next getName]]} {
                dict set channels [dict get $joining [$next getName]] 1
            } elseif {[[$next getMaster] isBlock] && [$pin xMin] >= $column_x} {
                set fence [nearest_fence [expr {([$pin yMin] + [$pin yMax]) / 2}] $fences]
                dict set channels [$fence getName] 1
            } else {
                incr outside
            }
        }
    }
    return [list [dict keys $channels] $outside]
}

proc driver_channel {inst joining} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[$driver getGroup] ne "NULL"} {
            return [list [[$driver getGroup] getName]]
        }
        if {[dict exists $joining [$driver getName]]} {
            return [list [dict get $joining [$driver getName]]]
        }
    }
    return {}
}

proc buffer_like {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]}]
}

proc dummy_load {inst} {
    if {![buffer_like $inst]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

set mouth [expr {$column_x - round(10 * $dbu)}]
set reach [expr {$column_x - round(100 * $dbu)}]
set slot [expr {round(6 * $dbu)}]
set joining [dict create]
set moved 0

# Fenced buffers that serve two channels.
set evicted 0
foreach {group box} $fences {
    foreach inst [$group getInsts] {
        if {[buffer_like $inst]} {
            lassign [channel_loads $inst $joining $fences $column_x] channels outside
            if {[llength $channels] > 1} {
                $group removeInst $inst
                incr evicted
            }
        }
    }
}

set candidates {}
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x < $reach} {
        continue
    }
    if {[buffer_like $inst] || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        lappend candidates $inst
        continue
    }
    if {$x < $column_x} {
        continue
    }
    $inst setLocation [expr {$mouth - [[$inst getMaster] getWidth] - ($moved % 16) * $slot}] $y
    incr moved
}

set changed 1
while {$changed} {
    set changed 0
    foreach inst $candidates {
        if {[dict exists $joining [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set in_column [expr {$x >= $column_x}]
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            if {$in_column} {
                dict set joining [$inst getName] [[nearest_fence $y $fences] getName]
                set changed 1
            }
            continue
        }
        lassign [channel_loads $inst $joining $fences $column_x] channels outside
        if {![llength $channels] && !$outside} {
            set channels [driver_channel $inst $joining]
        }
        if {[llength $channels] == 1 && $outside == 0} {
            dict set joining [$inst getName] [lindex $channels 0]
            set changed 1
        }
    }
}

set joined 0
foreach inst $candidates {
    lassign [$inst getLocation] x y
    if {![dict exists $joining [$inst getName]]} {
        if {$x >= $column_x} {
            $inst setLocation [expr {$mouth - [[$inst getMaster] getWidth] - ($moved % 16) * $slot}] $y
            incr moved
        }
        continue
    }
    set group [$block findGroup [dict get $joining [$inst getName]]]
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation [expr {max($x, $column_x)}] $inside_y
    $group addInst $inst
    incr joined
}
utl::info FLW 921 "$joined buffers joined channel fences, $evicted left them, $moved cells left the macro column."
