source $::env(FLOW_SCRIPTS)/fences_lift.tcl

# Soft blockages keep the other cells out of the channels while the fences
# are off. The legalizer ignores them.
set ::channel_blockages {}
foreach fence $::channel_fences {
    set blockage [odb::dbBlockage_create [ord::get_db_block] {*}[lindex $fence 2]]
    $blockage setSoft
    lappend ::channel_blockages $blockage
}
