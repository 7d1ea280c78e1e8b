set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# Each scan flop belongs to the clock port that its clock pin traces back to,
# through clock gates and buffers.
proc clock_root {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
            set input CLK
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            set input A
        } else {
            utl::error FLW 910 "Clock net [$net getName] is driven by $master."
        }
        return [clock_root [[$inst findITerm $input] getNet]]
    }
    utl::error FLW 911 "Clock net [$net getName] has no driver."
}

set domains [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend domains $domain $inst
    dict set domain_of $inst $domain
}
foreach domain [dict keys $domains] {
    if {$domain ni {clk reg_clk}} {
        utl::error FLW 912 "Scan flops on unexpected clock $domain."
    }
}

# FOLLOWERS
# A flop whose output feeds only the data pin of another flop of its domain
# (a synchronizer's first stage, or a delay line) is followed by that flop in
# the chain. No chain then ends on a synchronizer's first stage, and the
# first stage feeds nothing but its second.
set follower [dict create]
foreach inst [dict keys $domain_of] {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        continue
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $domain_of $next] && $next ne $inst
        && [dict get $domain_of $next] eq [dict get $domain_of $inst]} {
        dict set follower $inst $next
    }
}

# RUNS
# Flops joined by followers form runs that go into a chain whole.
set led [dict create]
dict for {inst next} $follower {
    dict set led $next 1
}
set runs [dict create clk {} reg_clk {}]
set visited [dict create]

# The flops of a channel fence form one run that enters and leaves by the
# channel's mouth: east along its upper half and back west along the lower.
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    set box [lindex [$region getBoundaries] 0]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set outward {}
    set back {}
    foreach inst [$group getInsts] {
        if {![dict exists $domain_of $inst]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$y >= $middle} {
            lappend outward [list $x $inst]
        } else {
            lappend back [list $x $inst]
        }
        dict set visited $inst 1
    }
    set run {}
    foreach item [concat [lsort -integer -index 0 $outward] [lsort -integer -decreasing -index 0 $back]] {
        lappend run [lindex $item 1]
    }
    if {[llength $run]} {
        dict lappend runs [dict get $domain_of [lindex $run 0]] $run
    }
}
foreach pass {heads rest} {
    dict for {inst domain} $domain_of {
        if {[dict exists $visited $inst] || ($pass eq "heads" && [dict exists $led $inst])} {
            continue
        }
        set run {}
        while {![dict exists $visited $inst]} {
            dict set visited $inst 1
            lappend run $inst
            if {![dict exists $follower $inst]} {
                break
            }
            set inst [dict get $follower $inst]
        }
        dict lappend runs $domain $run
    }
}

# CHAIN ORDER
# Chains 0 to 6 take horizontal bands of the clk runs from north to south,
# cut at equal flop counts, and chain 7 takes the reg_clk runs. Within a
# chain the runs are visited column by column, down one column and up the
# next.
proc head_y {run} {
    return [lindex [[lindex $run 0] getLocation] 1]
}

proc serpentine {runs column_width} {
    set keyed {}
    foreach run $runs {
        lassign [[lindex $run 0] getLocation] x y
        set column [expr {int($x / $column_width)}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $run]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered {*}[lindex $item 2]
    }
    return $ordered
}

set core_chains 7
set core_runs [lsort -command {apply {{a b} {expr {[head_y $b] - [head_y $a]}}}} [dict get $runs clk]]
set core_count [dict size [dict filter $domain_of value clk]]
set bands [lrepeat $core_chains {}]
set band 0
set count 0
foreach run $core_runs {
    if {$count >= ($band + 1) * $core_count / double($core_chains) && $band < $core_chains - 1} {
        incr band
    }
    lset bands $band [concat [lindex $bands $band] [list $run]]
    incr count [llength $run]
}
lappend bands [dict get $runs reg_clk]

set column_width [expr {50.0 * $dbu}]
set chains {}
foreach band $bands {
    lappend chains [serpentine $band $column_width]
}

# CHAIN ENDS
# The last flop of a chain drives its scan_out pin, so it must hold a known
# value after reset and be clocked like the other port registers. Each chain
# therefore ends on a flop with a reset, outside the channels, the one of its
# domain nearest its scan_out pin, on an ungated clock where the domain has
# one there. Chains that ended on capture words left scan_out unknown after
# reset and skewed that port by 0.88 ns.
proc tied_off {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]
            && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc gated_clock {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
            return 1
        }
        if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            return [gated_clock [[$inst findITerm A] getNet]]
        }
        return 0
    }
    return 0
}

proc chain_end {flops scan_out} {
    set pin [$scan_out getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_key ""
    foreach inst $flops {
        set gated [gated_clock [[$inst findITerm CLK] getNet]]
        lassign [$inst getLocation] x y
        set key [list $gated [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
            || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
            set best $inst
            set best_key $key
        }
    }
    return $best
}

set ends [dict create]
dict for {inst domain} $domain_of {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [tied_off $reset] || [$inst getGroup] ne "NULL"
        || [dict exists $follower $inst] || [dict exists $led $inst]} {
        continue
    }
    dict lappend ends $domain $inst
}

set ended {}
set index 0
foreach chain $chains {
    set domain [expr {$index < $core_chains ? "clk" : "reg_clk"}]
    set candidates {}
    if {[dict exists $ends $domain]} {
        set candidates [dict get $ends $domain]
    }
    set last [chain_end $candidates [$block findBTerm "scan_out\[$index\]"]]
    if {$last eq ""} {
        utl::error FLW 914 "No flop with a reset is left to end scan chain $index on $domain."
    }
    dict set ends $domain [lsearch -all -inline -not -exact $candidates $last]
    lappend ended $last
    incr index
}

# Each end leaves the chain it was in and closes its own.
set moved {}
set index 0
foreach chain $chains {
    foreach last $ended {
        set position [lsearch -exact $chain $last]
        if {$position >= 0} {
            set chain [lreplace $chain $position $position]
        }
    }
    lappend moved [concat $chain [list [lindex $ended $index]]]
    incr index
}
set chains $moved

# PORT BUFFERS
# Stitching joins the scan ports straight to flops, so each port gets a
# buffer beside its pin, as the other ports got one before placement. An
# input buffer that is already there is kept. Hook scripts run inside a
# procedure, so the procedures below share the master and core by '::'.
set ::port_buffer [[ord::get_db] findMaster sg13g2_buf_1]
set ::scan_core [$block getCoreArea]

proc buffer_at_pin {bterm name} {
    set block [ord::get_db_block]
    set port_buffer $::port_buffer
    set core $::scan_core
    set inst [odb::dbInst_create $block $port_buffer $name]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc input_buffer_output {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return ""
}

# CHANNEL SCAN ENABLES
# Each channel fence gets a scan-enable buffer of its own at its mouth, which
# drives every scan flop of the fence. Repair then builds the enable tree of
# the channel inside it, and scan_en crosses the mouth once. Fed from the
# global tree, the channel flops drew scan_en in through the mouth 2 to 8
# times.
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_master [[ord::get_db] findMaster sg13g2_buf_4]
set channel_enables [dict create]
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    set box [lindex [$region getBoundaries] 0]
    set name [$group getName]
    set buffer [odb::dbInst_create $block $enable_master ${name}_scan_buffer]
    set net [odb::dbNet_create $block ${name}_scan_enable]
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm X] connect $net
    $buffer setLocation [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    $group addInst $buffer
    dict set channel_enables $name $net
}

# STITCHING
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    set buffered [input_buffer_output $previous]
    if {$buffered eq "" || $buffered eq "NULL"} {
        set buffer [buffer_at_pin $scan_in scan_in_buffer_$index]
        set buffered [odb::dbNet_create $block scan_in_buffered_$index]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $buffered
    }
    set previous $buffered
    foreach inst $chain {
        set group [$inst getGroup]
        if {$group eq "NULL"} {
            [$inst findITerm SCE] connect $scan_enable
        } else {
            [$inst findITerm SCE] connect [dict get $channel_enables [$group getName]]
        }
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The RTL ties the scan outputs low until stitching.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {[string match sg13g2_tie* [[$driver getMaster] getName]]
                && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $tied
            }
            break
        }
    }
    set buffer [buffer_at_pin $scan_out scan_out_buffer_$index]
    set buffered [odb::dbNet_create $block scan_out_buffered_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $buffered
    $scan_out connect $buffered

    set domain [expr {$index < $core_chains ? "clk" : "reg_clk"}]
    puts $report "chain $index $domain [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    utl::info FLW 913 "Scan chain $index on $domain: [llength $chain] flops."
    incr index
}
close $report
