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

# CELLS IN THE MACRO COLUMN
# Repair leaves buffers and a few cells in the column, some of them over a
# macro. A buffer joins the nearest channel fence, since it drives the
# macro pins there. Every other cell moves just west of the column, where
# legalization finds it a row; the placer's displacement limit would not
# reach that far.
set joined 0
set moved 0
set mouth [expr {$column_x - round(10 * $dbu)}]
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x < $column_x} {
        continue
    }
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {$mouth - [[$inst getMaster] getWidth]}] $y
        incr moved
        continue
    }
    set nearest ""
    set distance ""
    foreach {group box} $fences {
        set low [$box yMin]
        set high [expr {[$box yMax] - [[$inst getMaster] getHeight]}]
        set inside_y [expr {min(max($y, $low), $high)}]
        if {$distance eq "" || abs($inside_y - $y) < $distance} {
            set distance [expr {abs($inside_y - $y)}]
            set nearest [list $group $inside_y]
        }
    }
    lassign $nearest group inside_y
    $inst setLocation $x $inside_y
    $group addInst $inst
    incr joined
}
utl::info FLW 921 "$joined repair buffers joined channel fences, $moved cells left the macro column."
