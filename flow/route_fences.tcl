# ANTENNAS
# The router's own repair judges a ratio against the bare rule and left
# gates at 99% of it, so the stock repair of the stage is skipped. Here
# every ratio is kept 10% under its rule (flow/antenna_margin.tcl). The
# fences are still lifted, so that a diode at a macro input can be
# legalized. The timing ECO and the ECO layout source this script after
# their own antenna repair, and only the detailed-route stage has the
# router's arguments.
if {[info exists ::all_args]} {
    source $::env(FLOW_SCRIPTS)/antenna_margin.tcl
    set repairs [repair_antenna_margin $::all_args route 5]
    utl::info FLW 961 "$repairs rounds of antenna repair with a ratio margin of 10%."
}

# CHANNEL FENCES AFTER DETAILED ROUTING
# The router's antenna repair legalizes its diodes, and a diode at a macro
# input found no site inside a fence it did not belong to (DPL-0036 on nine
# diodes in run 8). The fences are lifted before the router and come back
# here. A diode inside a channel joins its fence where it stands, because
# the wires are drawn already.
source $::env(FLOW_SCRIPTS)/fences_restore.tcl

set block [ord::get_db_block]
set joined 0
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    set box [lindex [$region getBoundaries] 0]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set bounds [$inst getBBox]
        if {[$bounds xMin] >= [$box xMin] && [$bounds xMax] <= [$box xMax]
                && [$bounds yMin] >= [$box yMin] && [$bounds yMax] <= [$box yMax]} {
            $group addInst $inst
            incr joined
        }
    }
}
utl::info FLW 960 "$joined cells inside the channels joined their fences after routing."
