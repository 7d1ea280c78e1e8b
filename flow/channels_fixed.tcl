# The channel cells keep their floorplan places during the first global
# placement, which places the cells before the pins.
foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
        $inst setPlacementStatus FIRM
    }
}
