set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78

# MACRO SLOTS
# Path macros are named after their path and bank, for example
# u_memory_upper_left.u_pair[1].u_bank[0].u_sram.u_macro for bank 2.
set path_master RM_IHPSG13_1P_256x64_c2_bm_bist
set minima_master RM_IHPSG13_1P_256x32_c2_bm_bist

proc macro_slot {name} {
    set pattern {u_memory_(vertical|upper_left|upper_right)\.u_pair\\?\[([01])\\?\]\.u_bank\\?\[([01])\\?\]}
    if {![regexp $pattern $name -> path pair side]} {
        utl::error FLW 901 "Cannot tell the path and bank of macro $name."
    }
    return $path,[expr {2 * $pair + $side}]
}

set slots [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list $path_master $minima_master]} {
        continue
    }
    if {$master eq $minima_master} {
        set slot minima
    } else {
        set slot [macro_slot [$inst getName]]
    }
    if {[dict exists $slots $slot]} {
        utl::error FLW 902 "Macros [$inst getName] and [[dict get $slots $slot] getName] share slot $slot."
    }
    dict set slots $slot $inst
}
if {[dict size $slots] != 13} {
    utl::error FLW 903 "Expected 13 macros, found [dict size $slots]."
}

# MACRO COLUMN
# Listed from south to north with the space above each macro. The path pairs
# face each other across a pin channel (R0 above MX), the backs of
# neighbouring pairs leave a gap for the grid, and the minima macro faces its
# own narrower channel to the south.
set pair_channel 60.0
set minima_channel 30.0
set back_gap 10.0
set column [list \
    upper_right,3 MX $pair_channel \
    upper_right,2 R0 $back_gap \
    upper_right,1 MX $pair_channel \
    upper_right,0 R0 $minima_channel \
    minima R0 $back_gap \
    upper_left,3 MX $pair_channel \
    upper_left,2 R0 $back_gap \
    upper_left,1 MX $pair_channel \
    upper_left,0 R0 $back_gap \
    vertical,3 MX $pair_channel \
    vertical,2 R0 $back_gap \
    vertical,1 MX $pair_channel \
    vertical,0 R0 0.0]

set path_width [expr {[[[ord::get_db] findMaster $path_master] getWidth] / double($dbu)}]
set macro_height [expr {[[[ord::get_db] findMaster $path_master] getHeight] / double($dbu)}]
set column_x [expr {$core_llx + floor(($core_urx - $path_width - $core_llx) / $site_width) * $site_width}]
set bottom $core_lly
set stack {}
foreach {slot orientation above} $column {
    set row [expr {round(($bottom - $core_lly) / $row_height)}]
    set y [expr {$core_lly + $row * $row_height}]
    set inst [dict get $slots $slot]
    place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation $orientation -exact
    lappend stack $inst
    set bottom [expr {$y + $macro_height + $above}]
}
set column_top [expr {[[[lindex $stack end] getBBox] yMax] / double($dbu)}]
if {$column_top > $core_ury} {
    utl::error FLW 904 "The macro column needs $column_top um of core height."
}

# KEEP-OUTS
# The gaps between pair backs carry only the grid, and the strip east of the
# narrower minima macro leads nowhere. A row along each pin edge stays free
# so that the macro pins can be reached. Rows are removed there rather than
# blocked, because the placer counts every blockage against each fence.
proc box_of {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set keep_outs {}
foreach inst $stack {
    lassign [box_of $inst] llx lly urx ury
    if {[$inst getOrient] eq "R0"} {
        lappend keep_outs [list $column_x [expr {$lly - $row_height}] $core_urx $lly]
    } else {
        lappend keep_outs [list $column_x $ury $core_urx [expr {$ury + $row_height}]]
    }
    if {$urx < $core_urx} {
        lappend keep_outs [list $urx $lly $core_urx $ury]
    }
}
foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
    if {[$lower getOrient] eq "R0" && [$upper getOrient] eq "MX"} {
        lappend keep_outs [list $column_x [lindex [box_of $lower] 3] $core_urx [lindex [box_of $upper] 1]]
    }
}
if {$core_ury > $column_top} {
    lappend keep_outs [list $column_x $column_top $core_urx $core_ury]
}

# WELL HALO
# A cell's n-well reaches 0.24 um past its west and east edges, and each
# macro has an n-well strip of its own along its west edge. A filler that
# abutted the column joined the two and left 1.66 um of p-well to the next
# strip inside the macro, under the 1.8 um of rule NW.b1. Rows beside each
# macro, and the rows just above and below it, therefore end 5 sites short
# of the column.
set well_halo [expr {5 * $site_width}]
foreach inst $stack {
    lassign [box_of $inst] llx lly urx ury
    lappend keep_outs [list [expr {$column_x - $well_halo}] [expr {$lly - $row_height}] \
        $column_x [expr {$ury + $row_height}]]
}

set site [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
foreach box $keep_outs {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= $y1 || [$bounds yMin] >= $y2 || [$bounds xMax] <= $x1 || [$bounds xMin] >= $x2} {
            continue
        }
        set name [$row getName]
        set origin_y [$bounds yMin]
        set orient [$row getOrient]
        set west [expr {($x1 - [$bounds xMin]) / $site_dbu}]
        set east [expr {([$bounds xMax] - $x2) / $site_dbu}]
        set east_x [expr {[$bounds xMax] - $east * $site_dbu}]
        set west_x [$bounds xMin]
        odb::dbRow_destroy $row
        if {$west > 0} {
            odb::dbRow_create $block ${name}_west $site $west_x $origin_y $orient HORIZONTAL $west $site_dbu
        }
        if {$east > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east $site_dbu
        }
    }
}

# PINS
source $::env(FLOW_SCRIPTS)/pins.tcl

# SCAN FLOPS
# Swapped before the power grid exists, since scan_replace fails on IHP once
# the grid is built.
scan_replace

# CHANNEL FENCES
source $::env(FLOW_SCRIPTS)/channels.tcl
