# RESTORE THE CHANNEL FENCES
set block [ord::get_db_block]
if {[info exists ::channel_blockages]} {
    foreach blockage $::channel_blockages {
        odb::dbBlockage_destroy $blockage
    }
    set ::channel_blockages {}
}
foreach fence $::channel_fences {
    lassign $fence name type box members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach member $members {
        set inst [$block findInst $member]
        if {$inst ne "NULL"} {
            $group addInst $inst
            $inst setPlacementStatus PLACED
        }
    }
}
utl::info FLW 931 "[llength $::channel_fences] channel fences restored."
