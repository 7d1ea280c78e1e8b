# LIFT THE CHANNEL FENCES
# The fences are taken off where a tool cannot work with them, and their
# cells are held in place meanwhile. The global placer diverges on a region
# whose cells are all fixed (GPL-0304), and the legalizer that follows the
# tree builder cannot move a new clock buffer into a fence it does not
# belong to (DPL-0036).
set block [ord::get_db_block]
set ::channel_fences {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    set box [lindex [$region getBoundaries] 0]
    set members {}
    foreach inst [$group getInsts] {
        lappend members [$inst getName]
        $inst setPlacementStatus FIRM
    }
    lappend ::channel_fences [list [$group getName] [$region getRegionType] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $members]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
utl::info FLW 930 "[llength $::channel_fences] channel fences lifted."
