set block [ord::get_db_block]
set core [$block getCoreArea]

# CHANNELS
# A channel lies between a macro's pin edge and the next macro down the
# column. Its fence holds the read capture of the macros that face it, with
# the pair select in front of it, and the tie cells of the macro pins. The
# fence is exclusive, so that only the planned nets leave by the mouth.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macros [lsort -command {apply {{a b} {
    expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}
}}} $macros]

set channels {}
foreach upper [lrange $macros 0 end-1] lower [lrange $macros 1 end] {
    if {[$upper getOrient] ne "R0"} {
        continue
    }
    set facing [list $upper]
    if {[$lower getOrient] eq "MX"} {
        lappend facing $lower
    }
    # The fence covers only the channel's rows. The row along each pin edge
    # was removed, and a fence over it left the placer bins that it could
    # never fill, so that the channel's placement did not converge.
    set low [[$upper getBBox] yMin]
    set high [[$lower getBBox] yMax]
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds xMax] > [[$upper getBBox] xMin] && [$bounds yMin] >= [[$lower getBBox] yMax]
                && [$bounds yMax] <= [[$upper getBBox] yMin]} {
            set low [expr {min($low, [$bounds yMin])}]
            set high [expr {max($high, [$bounds yMax])}]
        }
    }
    set box [list [[$upper getBBox] xMin] $low [$core xMax] $high]
    lappend channels [list $facing $box]
}

proc drivers_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc tie_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach driver [drivers_of $net] {
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            return [list $driver]
        }
    }
    return {}
}

# READ CAPTURE AND TIES
set fences {}
set index 0
foreach channel $channels {
    lassign $channel facing box
    set members [dict create]
    foreach macro $facing {
        foreach iterm [$macro getITerms] {
            # A_BIST_CLK is typed as a clock pin, and its tie belongs here too.
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach tie [tie_of $iterm] {
                dict set members $tie 1
            }
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [loads_of [$iterm getNet]] {
                set gate [$load getInst]
                if {[string match sg13g2_sdf* [[$gate getMaster] getName]]} {
                    set flops [list $gate]
                } else {
                    # The pair select between the two facing macros feeds the
                    # capture flop.
                    dict set members $gate 1
                    set flops {}
                    foreach output [$gate getITerms] {
                        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                            continue
                        }
                        foreach next [loads_of [$output getNet]] {
                            if {[[$next getMTerm] getName] eq "D"
                                    && [string match sg13g2_sdf* [[[$next getInst] getMaster] getName]]} {
                                lappend flops [$next getInst]
                            }
                        }
                    }
                }
                foreach flop $flops {
                    dict set members $flop 1
                    foreach tie [tie_of [$flop findITerm RESET_B]] {
                        dict set members $tie 1
                    }
                }
            }
        }
    }

    # Write staging in front of the macro inputs: the last queue entry and the
    # read address of the pair, the address select and the enables. A cell
    # joins when every load of its outputs lies in the channel, walking back
    # from the macro inputs by up to three cells. A flop joins only when no
    # other flop lies between it and the macro, so that the earlier queue
    # entries stay outside. With them inside, the minima channel held 483
    # cells and global routing overflowed over the minima macro. The clock
    # gates stay on the tree.
    set inside [dict create]
    foreach macro $facing {
        dict set inside $macro 1
    }
    foreach inst [dict keys $members] {
        dict set inside $inst 1
    }
    set frontier {}
    foreach macro $facing {
        foreach iterm [$macro getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
                lappend frontier [list $iterm 0]
            }
        }
    }
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
        set next_frontier {}
        foreach item $frontier {
            lassign $item iterm behind_flop
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach driver [drivers_of $net] {
                set master [[$driver getMaster] getName]
                set flop [string match sg13g2_sdf* $master]
                if {[dict exists $inside $driver] || [[$driver getMaster] isBlock]
                        || [string match sg13g2_slgcp* $master] || [string match sg13g2_tie* $master]
                        || ($flop && $behind_flop)} {
                    continue
                }
                set exclusive 1
                foreach output [$driver getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    foreach load [loads_of [$output getNet]] {
                        if {![dict exists $inside [$load getInst]]} {
                            set exclusive 0
                        }
                    }
                }
                if {!$exclusive} {
                    continue
                }
                dict set inside $driver 1
                dict set members $driver 1
                set reset [$driver findITerm RESET_B]
                if {$reset ne "NULL"} {
                    foreach tie [tie_of $reset] {
                        dict set members $tie 1
                    }
                }
                foreach input [$driver getITerms] {
                    set pin [[$input getMTerm] getName]
                    if {[$input isInputSignal] && $pin ni {CLK SCE SCD RESET_B}} {
                        lappend next_frontier [list $input [expr {$behind_flop || $flop}]]
                    }
                }
            }
        }
        set frontier $next_frontier
    }

    lappend fences $members
    incr index
}

# FENCES
set index 0
foreach channel $channels members $fences {
    set region [odb::dbRegion_create $block channel_$index]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lindex $channel 1]
    set group [odb::dbGroup_create $region channel_$index]
    foreach inst [dict keys $members] {
        $group addInst $inst
    }
    utl::info FLW 920 "Channel $index fence holds [dict size $members] cells."
    incr index
}

# CHANNEL PLACEMENT
# The channel cells are placed here, each near the macro pins it serves, and
# are held fixed through global placement (channels_fixed.tcl). Left to the
# placer, the channel regions did not converge (GPL-0307) and the top level
# was left overfull.
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set index 0
foreach channel $channels members $fences {
    set box [lindex $channel 1]
    set rows {}
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds xMax] > [lindex $box 0] && [$bounds yMin] >= [lindex $box 1]
                && [$bounds yMax] <= [lindex $box 3]} {
            lappend rows $row
        }
    }

    # Targets: the mean of the macro pins on a cell's nets, or else of the
    # targets of the channel cells that it connects to.
    set targets [dict create]
    foreach pass {macros neighbours} {
        foreach inst [dict keys $members] {
            if {[dict exists $targets $inst]} {
                continue
            }
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    set next [$other getInst]
                    if {$pass eq "macros" && [[$next getMaster] isBlock]} {
                        lappend points [pin_center $other]
                    } elseif {$pass eq "neighbours" && [dict exists $targets $next]} {
                        lappend points [dict get $targets $next]
                    }
                }
            }
            if {[llength $points]} {
                set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
                set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
                dict set targets $inst [list $x $y]
            }
        }
    }

    # Each cell, taken from west to east, goes to the row where it lands
    # nearest its target, after the cells already in that row.
    set order {}
    foreach inst [dict keys $members] {
        if {![dict exists $targets $inst]} {
            dict set targets $inst [list [lindex $box 0] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
        }
        lappend order [list [lindex [dict get $targets $inst] 0] $inst]
    }
    set next_free [dict create]
    foreach row $rows {
        dict set next_free $row [expr {max([[$row getBBox] xMin], [lindex $box 0])}]
    }
    foreach item [lsort -integer -index 0 $order] {
        set inst [lindex $item 1]
        lassign [dict get $targets $inst] target_x target_y
        set width [[$inst getMaster] getWidth]
        set best ""
        foreach row $rows {
            set bounds [$row getBBox]
            set site [[$row getSite] getWidth]
            set x [expr {max([dict get $next_free $row], round($target_x) - $width / 2)}]
            set x [expr {[$bounds xMin] + (($x - [$bounds xMin] + $site - 1) / $site) * $site}]
            if {$x + $width > min([$bounds xMax], [lindex $box 2])} {
                continue
            }
            set cost [expr {abs($x + $width / 2 - $target_x) + abs([$bounds yMin] - $target_y) / 2}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row $x]
            }
        }
        if {$best eq ""} {
            utl::error FLW 922 "Channel $index has no room for [$inst getName]."
        }
        lassign $best cost row x
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED
        dict set next_free $row [expr {$x + $width}]
    }
    incr index
}
