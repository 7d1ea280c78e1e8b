# CLOCK BRANCH FANOUT
# The tree builder puts a buffer on an H-tree branch only where the branch
# is longer than CTS_BUF_DISTANCE. The reg_clk sinks lie in a strip about
# 80 um wide and 500 um tall beside the register pins, so levels 2 to 4 of
# its tree got no buffer, and each of the two level-1 buffers drove its 16
# leaf buffers straight, against Liberty's fanout limit of 8 (run 30, at
# sign-off in every corner and mode; the flow's own fanout count showed
# them from the routed stage on). repair_design leaves clock nets alone.
#
# Each clock-tree buffer (named clkbuf_*) whose output net has more loads
# than the limit gets copies of its own cell, fed from its own input net.
# Its loads are sorted along the longer side of their bounding box and cut
# into runs of at most the limit; the buffer keeps the run whose centre is
# nearest to it, and each other run gets a copy at its centre. The leaves
# keep their depth in the tree, so the branches stay balanced, and the
# buffer's own driver gains one load for each copy.
#
# The copies and the nets they drive are new, so a routed database needs
# them legalized and routed; the caller does that. Returns the names of the
# new cells. Fails if a buffer's input net would go over the limit.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set new_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_* $name] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {$input eq "NULL" || $output eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set count [llength $loads]
        if {$count <= $limit} {
            continue
        }

        # Loads with their centres, sorted along the longer side
        set points {}
        foreach iterm $loads {
            set box [[$iterm getInst] getBBox]
            lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set xs [lmap p $points {lindex $p 1}]
        set ys [lmap p $points {lindex $p 2}]
        set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set points [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $points]

        # Runs of equal size
        set groups [expr {($count + $limit - 1) / $limit}]
        set size [expr {($count + $groups - 1) / $groups}]
        set runs {}
        for {set first 0} {$first < $count} {incr first $size} {
            lappend runs [lrange $points $first [expr {$first + $size - 1}]]
        }
        set centres {}
        foreach run $runs {
            set cx [expr {round([tcl::mathop::+ {*}[lmap p $run {lindex $p 1}]] / double([llength $run]))}]
            set cy [expr {round([tcl::mathop::+ {*}[lmap p $run {lindex $p 2}]] / double([llength $run]))}]
            lappend centres [list $cx $cy]
        }
        set box [$inst getBBox]
        set own_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set own_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set kept 0
        set best Inf
        for {set i 0} {$i < [llength $centres]} {incr i} {
            lassign [lindex $centres $i] cx cy
            set distance [expr {abs($cx - $own_x) + abs($cy - $own_y)}]
            if {$distance < $best} {
                set best $distance
                set kept $i
            }
        }

        # A copy for each other run
        set master [$inst getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        for {set i 0} {$i < [llength $runs]} {incr i} {
            if {$i == $kept} {
                continue
            }
            set copy_name ${name}_split_$i
            set copy [odb::dbInst_create $block $master $copy_name]
            lassign [lindex $centres $i] cx cy
            $copy setLocation [expr {$cx - $width / 2}] [expr {$cy - $height / 2}]
            $copy setPlacementStatus PLACED
            set net [odb::dbNet_create $block [$output getName]_split_$i]
            $net setSigType [$output getSigType]
            set rule [$output getNonDefaultRule]
            if {$rule ne "NULL"} {
                $net setNonDefaultRule $rule
            }
            [$copy findITerm A] connect $input
            [$copy findITerm X] connect $net
            foreach point [lindex $runs $i] {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $net
            }
            lappend new_cells $copy_name
        }
        utl::info FLW 981 "$name: $count loads shared among [llength $runs] buffers of at most $size."

        set input_loads 0
        foreach iterm [$input getITerms] {
            if {[$iterm isInputSignal]} {
                incr input_loads
            }
        }
        if {$input_loads > $limit} {
            utl::error FLW 982 "Net [$input getName] would drive $input_loads loads after $name was split."
        }
    }
    if {[llength $new_cells]} {
        global_connect
    }
    return $new_cells
}
