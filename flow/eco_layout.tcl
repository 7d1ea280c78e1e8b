source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/eco_cones.tcl
source $::env(FLOW_SCRIPTS)/antenna_margin.tcl

# ROUTED PARASITICS
# Extracted as the timing ECO of the base flow reads its wires: in a session
# of its own, with the technology LEF's via resistances, and the capacitance
# scaled as sign-off scales the nominal rules (1.12 at slow, 0.88 at fast).
proc read_routed_parasitics {odb spef {estimate 0}} {
    set commands [list \
        [list read_db $odb] \
        {set lef [odb::dbDatabase_create]} \
        {odb::read_lef $lef $::env(TECH_LEF)} \
        {foreach layer [[$lef getTech] getLayers] {
            if {[$layer getType] eq "CUT"} {
                [[ord::get_db_tech] findLayer [$layer getName]] setResistance [$layer getResistance]
            }
        }} \
        {define_process_corner -ext_model_index 0 X} \
        {extract_parasitics -ext_model_file $::env(RCX_RULES)} \
        [list write_spef $spef]]
    exec $::env(OPENROAD_EXE) -no_splash -no_init -threads $::env(NUM_CORES) << [join $commands \n] \
        >@ stdout 2>@ stderr
    # Under the extracted wires, the placement estimate gives wires to any
    # net that sizing changes.
    if {$estimate} {
        estimate_parasitics -placement
    }
    foreach {corner scale} {slow 1.12 fast 0.88} {
        exec sed "0,/^\\*C_UNIT/s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $spef.$corner
        read_spef -corner $corner $spef.$corner
        file delete $spef.$corner
    }
}

set base $::env(ECO_BASE_DIR)
read_db $base/6_final.odb
read_sdc $base/6_1_fill.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco_patch.rpt w]
interp recursionlimit {} 100000

# CHANGED REGISTERS
# The two synthesized netlists are simulated on the same patterns, register
# by register, since ABC maps even unchanged logic differently in the two
# runs and their cones cannot be compared gate by gate.
read_cell_functions [lsearch -inline -glob $::env(LIB_FILES) *sg13g2_stdcell*]
read_netlist base $base/1_2_yosys.v
read_netlist eco $::env(RESULTS_DIR)/1_2_yosys.v
set base_ends [netlist_endpoints base]
set eco_ends [netlist_endpoints eco]

set changed {}
dict for {end value} $eco_ends {
    if {![dict exists $base_ends $end]} {
        utl::error FLW 810 "$end is new in the ECO netlist. New registers are not handled."
    }
    if {$value != [dict get $base_ends $end]} {
        lappend changed $end
    }
}
dict for {end value} $base_ends {
    if {![dict exists $eco_ends $end]} {
        utl::error FLW 811 "$end of the base netlist is gone from the ECO netlist."
    }
}
foreach end $changed {
    puts $report "changed $end"
}
utl::info FLW 812 "[llength $changed] of [dict size $eco_ends] endpoints take other logic."

# LAYOUT VALUES
# The base layout must give every endpoint the value of its own netlist,
# scan outputs apart. Each layout net then serves as a cut for an ECO net
# of equal value.
set layout_ends [database_endpoints $block]
set mismatched 0
dict for {end value} $base_ends {
    if {[dict exists $layout_ends $end] && ![string match scan_out* $end]
            && $value != [dict get $layout_ends $end]} {
        puts $report "layout differs from base netlist at $end"
        incr mismatched
    }
}
if {$mismatched} {
    utl::error FLW 813 "$mismatched endpoints of the base layout differ from the base netlist."
}

# A net is found by the low 128 bits of its value, since a whole value as a
# key would be converted to a decimal string. Nets on a port come last and
# hold delay cells next to last, so that the cone reads the earliest copy.
proc net_rank {net} {
    if {[llength [$net getBTerms]]} {
        return 3
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set type [[[$iterm getInst] getMaster] getName]
            return [expr {[string match sg13g2_dlygate* $type] ? 2 : [cell_role $type] eq "buffer"}]
        }
    }
    return 3
}

set low_bits [expr {(1 << 128) - 1}]
set layout_nets [dict create]
foreach {net value} [array get ::database_value] {
    if {$value == 0 || $value == $::pattern_mask || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    dict lappend layout_nets [expr {$value & $low_bits}] [list [net_rank $net] $net]
}

proc layout_net {value} {
    set key [expr {$value & $::low_bits}]
    if {![dict exists $::layout_nets $key]} {
        return ""
    }
    foreach candidate [lsort -integer -index 0 [dict get $::layout_nets $key]] {
        set net [lindex $candidate 1]
        if {$::database_value($net) == $value} {
            return $net
        }
    }
    return ""
}

# PATCH
# The ECO cone of each changed endpoint is copied back from the endpoint to
# the first nets whose values the layout already has. Ports, registers and
# constants end it too.
set added {}
set net_count 0
proc new_net {} {
    return [odb::dbNet_create $::block eco_net_[incr ::net_count]]
}

proc new_cell {master name} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    lappend ::added $inst
    return $inst
}

proc layout_inst {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 814 "$name is not in the layout."
    }
    return $inst
}

# An input port that the base did not read gets a buffer beside its pin, as
# the others got one before placement.
proc port_net {port} {
    set bterm [$::block findBTerm $port]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [cell_role [[$inst getMaster] getName]] eq "buffer"} {
            return [[$inst findITerm X] getNet]
        }
    }
    set buffer [new_cell sg13g2_buf_1 [string map {[ _ ] ""} $port]_buffer]
    set box [$bterm getBBox]
    set core [$::block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [new_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    return $output
}

proc patch_net {eco_net} {
    if {[info exists ::patched($eco_net)]} {
        return $::patched($eco_net)
    }
    upvar #0 ::netlist::eco::cell cell ::netlist::eco::pins pins ::netlist::eco::driver driver
    set value [net_value eco $eco_net]
    if {$value != 0 && $value != $::pattern_mask} {
        set net [layout_net $value]
        if {$net ne ""} {
            set ::patched($eco_net) $net
            return $net
        }
    }
    if {![info exists driver($eco_net)]} {
        if {[regexp {^1'[bh]([01])$} $eco_net -> bit]} {
            set net [tie_net $bit]
        } else {
            set net [port_net $eco_net]
        }
    } else {
        lassign $driver($eco_net) name pin
        set type $cell($name)
        switch [cell_role $type] {
            state {
                set net [[[layout_inst $name] findITerm $pin] getNet]
            }
            buffer {
                set net [patch_net [dict get $pins($name) A]]
            }
            one {
                set net [tie_net 1]
            }
            zero {
                set net [tie_net 0]
            }
            default {
                set inst [new_cell $type eco[string trimright $name _]]
                set net [new_net]
                [$inst findITerm $pin] connect $net
                dict for {input input_net} $pins($name) {
                    if {$input ni [output_pins $type]} {
                        [$inst findITerm $input] connect [patch_net $input_net]
                    }
                }
            }
        }
    }
    set ::patched($eco_net) $net
    return $net
}

proc tie_net {bit} {
    if {![info exists ::tie_nets($bit)]} {
        set master [expr {$bit ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set inst [new_cell $master eco_tie_$bit]
        set ::tie_nets($bit) [new_net]
        [$inst findITerm [expr {$bit ? "L_HI" : "L_LO"}]] connect $::tie_nets($bit)
    }
    return $::tie_nets($bit)
}

# Endpoints that take one ECO net are joined at the root of any buffer tree
# or hold delay cells that serves them alone, so they keep the buffering and
# the hold padding of the base.
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend found $iterm
        }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc entry_pins {iterms} {
    set pins [dict create]
    foreach iterm $iterms {
        dict set pins $iterm 1
    }
    set shrunk 1
    while {$shrunk} {
        set shrunk 0
        foreach iterm [dict keys $pins] {
            if {![dict exists $pins $iterm]} {
                continue
            }
            set net [$iterm getNet]
            set driver [driver_of $net]
            if {$driver eq "" || [cell_role [[$driver getMaster] getName]] ne "buffer" || [llength [$net getBTerms]]} {
                continue
            }
            set loads [sinks $net]
            set outside 0
            foreach load $loads {
                if {![dict exists $pins $load]} {
                    set outside 1
                }
            }
            if {$outside} {
                continue
            }
            foreach load $loads {
                dict unset pins $load
            }
            dict set pins [$driver findITerm A] 1
            set shrunk 1
        }
    }
    return [dict keys $pins]
}

# CHANNEL FENCES
# Diodes that antenna repair puts at macro inputs cannot be legalized inside
# a fence (DPL-0036), so the fences stay lifted until the routes are done.
source $::env(FLOW_SCRIPTS)/fences_lift.tcl
source $::env(FASTROUTE_TCL)
global_route -start_incremental

proc pin_names {net} {
    return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
}

set places [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        dict set places [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
    }
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        dict set pins_before [$net getName] [pin_names $net]
    }
}

set groups [dict create]
foreach end $changed {
    if {[regexp {^(.*)/([^/]+)$} $end -> name pin]} {
        set eco_net [dict get $::netlist::eco::pins($name) $pin]
        set iterm [[layout_inst $name] findITerm $pin]
    } else {
        set eco_net $end
        set buffer [driver_of [[$block findBTerm $end] getNet]]
        if {$buffer eq "" || [cell_role [[$buffer getMaster] getName]] ne "buffer"} {
            utl::error FLW 815 "Output $end has no buffer."
        }
        set iterm [$buffer findITerm A]
    }
    dict lappend groups $eco_net $iterm
}

set detached {}
dict for {eco_net iterms} $groups {
    set net [patch_net $eco_net]
    foreach iterm [entry_pins $iterms] {
        set old [$iterm getNet]
        if {$old ne $net} {
            $iterm disconnect
            $iterm connect $net
            lappend detached $old
        }
        puts $report "$eco_net: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$old getName] to [$net getName]"
    }
}

# DEAD LOGIC
# Gates whose outputs no longer reach anything are removed, back from the
# nets that the endpoints left, with the antenna diodes on their nets.
set removed 0
while {[llength $detached]} {
    set net [lindex $detached 0]
    set detached [lrange $detached 1 end]
    if {[llength [sinks $net]] || [llength [$net getBTerms]]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || [cell_role [[$driver getMaster] getName]] eq "state"} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend detached [$iterm getNet]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $driver} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    puts $report "removed [$driver getName] ([[$driver getMaster] getName])"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
}
foreach inst $added {
    puts $report "added [$inst getName] ([[$inst getMaster] getName])"
}
utl::info FLW 816 "[llength $added] cells added and $removed removed by the patch."

# PLACEMENT
# Each new cell starts at the mean of the placed cells that it connects
# to, and the legalizer then moves only new cells.
foreach pass {1 2 3} {
    foreach inst $added {
        if {[$inst getPlacementStatus] eq "PLACED" && $pass == 1} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} {
        utl::error FLW 817 "[$inst getName] connects to no placed cell."
    }
}

remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM} && $inst ni $added} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement

# SIZING
# The new cells come at the sizes of the ECO netlist, which left the ready
# flops 0.5 ns short at placement. Timing repair may resize them and touch
# nothing else.
estimate_parasitics -placement
set held {}
foreach inst [$block getInsts] {
    if {$inst ni $added && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
repair_timing -setup -sequence sizeup,swap -repair_tns 100 -verbose
foreach inst $held {
    $inst setDoNotTouch 0
}
detailed_placement

dict for {name state} $places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex $state 0]
    }
}
check_placement -verbose


# GLOBAL ROUTE
# Nets whose pins changed or whose cells moved lose their wires.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
    }
    set touched [expr {![dict exists $pins_before [$net getName]]
        || [dict get $pins_before [$net getName]] ne [pin_names $net]}]
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $places $name]
                && [lrange [dict get $places $name] 1 2] ne [list [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]]} {
            set touched 1
        }
    }
    if {$touched} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTE
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set arguments [expr {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) :
    [concat $additional_args {-drc_report_iter_step 5}]}]
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log] $arguments]
detailed_route {*}$route_args

# ANTENNAS
# Diodes go where a ratio comes within 10% of the rule, as after the main
# route, so that the rerouted nets keep the same margin
# (flow/antenna_margin.tcl).
set repairs [repair_antenna_margin $route_args eco_layout 3]

# SIZING ON ROUTED WIRES
# At placement the patched paths read as met, and in run 27 the routed
# patch then read -0.307 ns against the flow constraints and -0.0069 ns at
# sign-off: an existing sg13g2_nor4_1, whose net had taken a new cell's
# input, drove 34 fF at 0.94 ns of slew into a ready flop of the
# scheduler. So the patch is timed once more on its extracted wires, and
# every logic cell of a path under the setup margin, new or not, may take
# another size or swap its pins. Flops, macros, the clock tree and every
# other cell are held, and no cell is added.
set setup_margin 0.05
set copy $::env(OBJECTS_DIR)/6_eco_routed.odb
write_db $copy
read_routed_parasitics $copy $::env(RESULTS_DIR)/6_eco_routed.spef 1
file delete $copy
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    utl::info FLW 824 [format "Routed patch at %s before sizing: setup WNS %.3f ns, hold WNS %.3f ns." $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

proc cell_pins {inst} {
    set pins [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $pins
}

set sizable [dict create]
foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
        -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
            continue
        }
        set clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {!$clock} {
            dict set sizable [$inst getName] [cell_pins $inst]
        }
    }
}
utl::info FLW 825 "[dict size $sizable] logic cells on paths under the setup margin of $setup_margin ns may be sized."

set resized 0
if {[dict size $sizable]} {
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $sizable [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap -repair_tns 100 -verbose
    foreach inst $held {
        $inst setDoNotTouch 0
    }

    # Only the changed cells may move in legalization, and their nets lose
    # their wires.
    set changed {}
    dict for {name pins} $sizable {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [cell_pins $inst] ne $pins} {
            lappend changed $inst
            if {[lindex $pins 0] ne [[$inst getMaster] getName]} {
                incr resized
                puts $report "resized $name from [lindex $pins 0] to [[$inst getMaster] getName]"
            } else {
                puts $report "pins swapped on $name ([[$inst getMaster] getName])"
            }
        }
    }
    if {[llength $changed]} {
        set statuses {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] in {PLACED FIRM} && $inst ni $changed} {
                lappend statuses [list $inst [$inst getPlacementStatus]]
                $inst setPlacementStatus LOCKED
            }
        }
        detailed_placement
        foreach entry $statuses {
            lassign $entry inst status
            $inst setPlacementStatus $status
        }
        foreach inst $changed {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr rerouted
                }
            }
        }
    }
    global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_sizing.rpt
    utl::info FLW 826 "[llength $changed] cells changed by sizing on the routed wires, $resized of them resized."
    if {[llength $changed]} {
        detailed_route {*}$route_args
        incr repairs [repair_antenna_margin $route_args eco_sizing 3]
    }
}

# Cells moved by the patch's legalization or by the sizing.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]
            && [lrange [dict get $places $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
set antennas [check_antennas]
set violations [drt::detailed_route_num_drvs]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && ![dict exists $places [$inst getName]]} {
        incr diodes
    }
}

source $::env(FLOW_SCRIPTS)/route_fences.tcl

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

utl::info FLW 818 "[llength $added] cells added, $moved moved, $resized resized, $removed removed, $diodes antenna diodes added,\
    $rerouted nets rerouted."
utl::info FLW 819 "$violations routing violations and $antennas antenna violations left after $repairs rounds of repair."
puts $report "cells added [llength $added]"
puts $report "cells moved $moved"
puts $report "cells resized $resized"
puts $report "cells removed $removed"
puts $report "antenna diodes added $diodes"
puts $report "nets rerouted $rerouted"
puts $report "routing violations $violations"
puts $report "antenna violations $antennas"

# CHECK
# The patched layout must give every endpoint the ECO netlist's value.
array unset ::database_value
set layout_ends [database_endpoints $block]
set differ 0
dict for {end value} $eco_ends {
    if {[dict exists $layout_ends $end] && ![string match scan_out* $end]
            && $value != [dict get $layout_ends $end]} {
        puts $report "layout differs from ECO netlist at $end"
        incr differ
    }
}
close $report
if {$differ} {
    utl::error FLW 820 "$differ endpoints of the patched layout differ from the ECO netlist."
}
if {$violations || ![design_is_routed]} {
    utl::error FLW 821 "The ECO route has $violations violations or unrouted nets."
}

# TIMING
# Extracted as for the sizing above.
read_routed_parasitics $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
        lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    utl::info FLW 822 [format "After the ECO at %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns." \
        $corner {*}$figures]
}
utl::info FLW 823 "After the ECO: [sta::endpoint_violation_count max] setup and\
    [sta::endpoint_violation_count min] hold violations."

# The new pins reach the ready flops in the cycle that they are sampled.
foreach port {sum_pause sum_credit[1] sum_credit[0]} {
    report_checks -path_delay max -scenes slow -from [get_ports $port] -format full_clock_expanded -digits 3
    report_checks -path_delay min -scenes fast -from [get_ports $port] -format full_clock_expanded -digits 3
}
set decision [get_cells {u_scheduler.g_decision* u_scheduler.cost_ready* u_scheduler.credit_count*}]
report_checks -path_delay max -scenes slow -to $decision -group_path_count 5 -endpoint_path_count 1 \
    -format end -digits 3
