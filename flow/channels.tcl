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
    set box [list [[$upper getBBox] xMin] [[$lower getBBox] yMax] [$core xMax] [[$upper getBBox] yMin]]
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
            if {[$iterm getSigType] ne "SIGNAL"} {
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
