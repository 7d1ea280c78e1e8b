# CLOCK GATE CLONES
# A clock gate with many registers behind it gets a subtree of its own, and
# the tree builder then clocks the gate about 1.4 ns ahead of its registers
# (run 8), which its enable path loses. Each gate is therefore cloned until
# every copy drives at most 8 registers, the fanout limit of the kit's
# Liberty, and each copy stands among its own registers. The copies share
# the clock, enable and test enable of the original. A copy whose registers
# all belong to one channel fence joins that fence when it is restored, and
# takes its test enable from the channel's own scan-enable net.
set block [ord::get_db_block]
set gate_limit 8

proc sink_location {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list $x $y]
}

proc split_sinks {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [sink_location $sink] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach sink $sinks {
        lappend keyed [list [lindex [sink_location $sink] $axis] $sink]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend ordered [lindex $item 1]
    }

    # Cut at a multiple of the limit, so that only one cluster is short.
    set clusters [expr {([llength $ordered] + $limit - 1) / $limit}]
    set cut [expr {(($clusters + 1) / 2) * $limit}]
    return [concat [split_sinks [lrange $ordered 0 [expr {$cut - 1}]] $limit] \
        [split_sinks [lrange $ordered $cut end] $limit]]
}

proc fence_of {inst} {
    set name [$inst getName]
    foreach fence $::channel_fences {
        if {$name in [lindex $fence 3]} {
            return [lindex $fence 0]
        }
    }
    return ""
}

proc join_fence {fence_name inst_name} {
    set fences {}
    foreach fence $::channel_fences {
        lassign $fence name type box members
        set members [lsearch -all -inline -not -exact $members $inst_name]
        if {$name eq $fence_name} {
            lappend members $inst_name
        }
        lappend fences [list $name $type $box $members]
    }
    set ::channel_fences $fences
}

set gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
        lappend gates $inst
    }
}

set cloned 0
set copies 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] <= $gate_limit} {
        continue
    }
    incr cloned

    set master [$gate getMaster]
    set clock [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm GATE] getNet]
    set test_enable [[$gate findITerm SCE] getNet]
    set index 0
    foreach cluster [split_sinks $sinks $gate_limit] {
        if {$index == 0} {
            set copy $gate
            set net $gated
        } else {
            set name "[$gate getName]_clone$index"
            set copy [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
            $net setSigType CLOCK
            [$copy findITerm CLK] connect $clock
            [$copy findITerm GATE] connect $enable
            [$copy findITerm SCE] connect $test_enable
            [$copy findITerm GCLK] connect $net
            foreach sink $cluster {
                $sink disconnect
                $sink connect $net
            }
            incr copies
        }

        # Placed at the middle of its registers
        set x 0
        set y 0
        set fences {}
        foreach sink $cluster {
            lassign [sink_location $sink] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
            lappend fences [fence_of [$sink getInst]]
        }
        set count [llength $cluster]
        $copy setLocation [expr {$x / $count}] [expr {$y / $count}]
        $copy setPlacementStatus PLACED
        set fences [lsort -unique $fences]
        if {[llength $fences] == 1} {
            join_fence [lindex $fences 0] [$copy getName]
            set channel_enable [$block findNet "[lindex $fences 0]_scan_enable"]
            if {$channel_enable ne "NULL"} {
                [$copy findITerm SCE] disconnect
                [$copy findITerm SCE] connect $channel_enable
            }
        } else {
            join_fence "" [$copy getName]
        }
        incr index
    }
}
utl::info FLW 940 "$cloned clock gates split into $copies further copies of at most $gate_limit registers each."
global_connect

# ENABLE TREES
# Each enable now reaches up to 94 gates, which its single driver cannot do
# within the slew limit. Repair buffers these nets before the tree is built.
estimate_parasitics -placement
repair_design_helper
