# CONSTRAINTS
# The written SDC keeps the reference register that the tree step chose for
# the port budgets. The flow constraints are not read again, because OpenSTA
# can crash once an input delay with a reference pin is replaced.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The fill step clears HOLD_SLACK_MARGIN from the environment, so the
# flow's hold margin of 0.1 ns is repeated here. Hold is repaired to the
# margin in a round that starts with any hold slack under half of it. Run 31
# repaired hold only when an endpoint failed: round 1 upsized the flop that
# drives an upper-left SRAM data input (sg13g2_sdfrbpq_1 to _2, Q at fast
# 0.476 to 0.280 ns), its reroute lightened the net, and the input was left
# at +0.026 ns, which no later round repaired.
set hold_margin 0.1

# Setup is repaired to a margin. Repaired to zero in run 15, the worst path
# ended at +0.0001 ns at sign-off, after round 1 had lost 0.08 ns to its own
# reroute. A round follows while the slow corner's worst setup slack is
# under half the margin.
set setup_margin 0.05

# PARASITICS
# extract_parasitics rewrites the wires it reads and drops the router's
# patches, and the fill step writes this database afterwards. Extraction
# therefore runs in a session of its own on a copy of the database. The
# database holds the via resistances that set_layer_rc gave the estimates,
# a tenth of the technology LEF's, so the LEF's are put back for extraction.
# The capacitance is scaled as sign-off scales the nominal rules (1.12 at
# slow, 0.88 at fast). The placement estimate underneath gives wires to the
# nets that repair changes, which would otherwise be timed without any
# (EST-0027).
proc read_routed_parasitics {odb spef} {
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
    set ::routed_spef $spef
    load_routed_parasitics
}

proc load_routed_parasitics {} {
    estimate_parasitics -placement
    foreach {corner scale} {slow 1.12 fast 0.88} {
        exec sed "0,/^\\*C_UNIT/s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $::routed_spef > $::routed_spef.$corner
        read_spef -corner $corner $::routed_spef.$corner
        file delete $::routed_spef.$corner
    }
}

# WORST HOLD SLACK
# The least hold slack of the slow and fast corners, in ns.
proc worst_hold_slack {} {
    set worst {}
    foreach corner {slow fast} {
        set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The violation counters crash (CheckFanouts) unless report_check_types has
# run before them in the session.
proc report_closure {stage} {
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
        utl::info FLW 971 [format "%s at %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns." \
            $stage $corner {*}$figures]
    }
    utl::info FLW 972 "$stage: [sta::endpoint_violation_count max] setup and\
        [sta::endpoint_violation_count min] hold violations, [sta::max_slew_violation_count] slew,\
        [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout."
}

# NEXT DRIVE STRENGTH
# Returns the smallest larger size of the cell's own function, or "".
proc next_size {inst} {
    if {![regexp {^(.*)_([0-9]+)$} [[$inst getMaster] getName] -> base size]} {
        return ""
    }
    set best ""
    set best_size 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" [$master getName] -> other]
                    && $other > $size && ($best eq "" || $other < $best_size)} {
                set best [$master getName]
                set best_size $other
            }
        }
    }
    return $best
}

# WEAK DRIVERS ON LONG WIRES
# Run 18 ended this stage with one endpoint 0.069 ns short: an
# sg13g2_o21ai_1, the kit's only size of that cell, drove 270 um of wire to
# the buffer in front of its register (62 fF, 0.97 ns of slew at slow).
# Sizing and pin swaps, the only moves of the later rounds, cannot help such
# a driver, and each round's repair read a gain that its reroute took back.
# On each failing path, a driver that has no larger size and whose slew at
# slow is above 0.5 ns gets an sg13g2_buf_4 beside it, which takes all of
# its loads, so that the driver sees one short wire.
proc buffer_weak_drivers {round} {
    set block [ord::get_db_block]
    set seen [dict create]
    set buffered 0
    foreach end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= 0.5} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set inst [sta::sta_to_db_inst $cell]
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            if {[[$inst getMaster] isBlock] || [$net getSigType] ne "SIGNAL" || [next_size $inst] ne ""} {
                continue
            }
            set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
            if {[llength $loads] == 0} {
                continue
            }
            set dbu [$block getDbUnitsPerMicron]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_drive_${round}_$buffered -net_name eco_drive_net_${round}_$buffered
            incr buffered
        }
    }
    utl::info FLW 987 "$buffered drivers without a larger size on failing paths given an sg13g2_buf_4 beside them."
}

# DRIVERS OVER THEIR CAPACITANCE OR SLEW LIMIT
# repair_design times the nets that it could buffer by the placement
# estimate, which lies under the extracted load, and left drivers up to 5%
# over their limit on the extracted wires. Each such driver takes the next
# drive strength of its cell, whose limit is twice as high. A slew violation
# can stand on a load pin, so the net's driver is taken for it.
proc upsize_overloaded {{checks -max_capacitance}} {
    sta::redirect_string_begin
    report_check_types {*}$checks -violators -max_count 1000
    set text [sta::redirect_string_end]
    set upsized 0
    set seen [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+/[^/\s]+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            utl::warn FLW 981 "Violation on $name, which is not an instance pin."
            continue
        }
        set driver ""
        foreach candidate [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
            if {[get_property $candidate direction] eq "output"} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            utl::warn FLW 984 "Violation on $name, whose net has no driving cell."
            continue
        }
        set cell [get_cells -of_objects $driver]
        set cell_name [get_property $cell full_name]
        if {[dict exists $seen $cell_name]} {
            continue
        }
        dict set seen $cell_name 1
        set inst [sta::sta_to_db_inst $cell]
        set larger [next_size $inst]
        if {$larger eq ""} {
            utl::warn FLW 982 "No larger cell for $cell_name ([[$inst getMaster] getName])."
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $larger]
        incr upsized
    }
    utl::info FLW 983 "$upsized drivers over their [join [string map {-max_ {}} $checks] { or }] limit upsized."
    return $upsized
}

source $::env(FLOW_SCRIPTS)/clock_fanout.tcl

# FENCE RULES FOR NEW CELLS
# The procedures of the fence script (flow/fences.tcl) are read from it
# without its top-level commands, so that the ECO's new cells follow the same
# rules as those of the earlier stages.
proc load_fence_procs {} {
    set file [open $::env(FLOW_SCRIPTS)/fences.tcl]
    set text [read $file]
    close $file
    set command ""
    set loaded {}
    foreach line [split $text \n] {
        append command $line \n
        if {[info complete $command]} {
            if {[regexp {^\s*proc\s+(\S+)} $command -> name]} {
                uplevel #0 $command
                lappend loaded $name
            }
            set command ""
        }
    }
    foreach name {nearest_fence channel_loads driver_channel buffer_like dummy_load} {
        if {$name ni $loaded} {
            utl::error FLW 986 "The fence script has no procedure $name."
        }
    }
}
load_fence_procs
source $::env(FLOW_SCRIPTS)/antenna_margin.tcl

# The fences come back for the legalization of a round with the cells'
# placement status as it stands, so that held cells stay locked.
proc restore_fences_held {} {
    set block [ord::get_db_block]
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
            }
        }
    }
}

# A new cell near the macro column either joins one channel's fence or moves
# west of the column, so that no net enters a mouth more often than it must:
# - A buffer or delay cell in the column joins a channel when its driver and
#   its loads there are in that channel only, and when its loads outside the
#   column are fed from inside the channel (a repeater on a channel
#   register's output crosses the mouth once, wherever it stands).
# - A buffer or delay cell up to 100 um west of the column joins a channel
#   when its driver and every load are in that channel, whose net would
#   otherwise leave the mouth and enter it again.
# - A diode in the column joins the nearest channel, and any other new cell
#   in the column moves west of it.
# In run 15 a hold delay cell between two registers of the minima channel
# was legalized in the next pair channel, 130 um away, and its net crossed
# both mouths twice; another, fed from outside for a load in one pair
# channel, stood in the pair channel above it.
proc join_new_cells {names} {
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
    set mouth [expr {$column_x - round(10 * $dbu)}]
    set reach [expr {$column_x - round(100 * $dbu)}]
    set slot [expr {round(6 * $dbu)}]
    set cells {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getGroup] eq "NULL" && [lindex [$inst getLocation] 0] >= $reach} {
            lappend cells $inst
        }
    }
    set joining [dict create]
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst $cells {
            if {[dict exists $joining [$inst getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            set in_column [expr {$x >= $column_x}]
            if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
                if {$in_column} {
                    dict set joining [$inst getName] [[nearest_fence $y $fences] getName]
                    set changed 1
                }
                continue
            }
            if {![buffer_like $inst]} {
                continue
            }
            lassign [channel_loads $inst $joining $fences $column_x] channels outside
            set source [driver_channel $inst $joining]
            set both [lsort -unique [concat $channels $source]]
            if {[llength $both] != 1} {
                continue
            }
            if {$in_column ? ($outside == 0 || [llength $source] == 1)
                    : ($outside == 0 && [llength $source] == 1 && [llength $channels] == 1)} {
                dict set joining [$inst getName] [lindex $both 0]
                set changed 1
            }
        }
    }
    set joined 0
    set moved 0
    foreach inst $cells {
        lassign [$inst getLocation] x y
        if {![dict exists $joining [$inst getName]]} {
            if {$x >= $column_x} {
                $inst setLocation [expr {$mouth - [[$inst getMaster] getWidth] - ($moved % 16) * $slot}] $y
                incr moved
            }
            continue
        }
        set group [$block findGroup [dict get $joining [$inst getName]]]
        set box [lindex [[$group getRegion] getBoundaries] 0]
        set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [[$inst getMaster] getHeight])}]
        $inst setLocation [expr {max($x, $column_x)}] $inside_y
        $group addInst $inst
        incr joined
    }
    utl::info FLW 985 "[llength $cells] new cells near the macro column: $joined joined channel fences, $moved left the column."
}

# ECO ROUND
# Cells already placed stay where they are, and only the nets that the round
# changes are routed again. Returns the number of nets routed.
proc eco_round {round hold_margin setup_margin} {
    # HOLD PLACED CELLS
    set block [ord::get_db_block]
    set held [dict create]
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM}} {
            dict set held [$inst getName] [list $status [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
            $inst setPlacementStatus LOCKED
        }
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL"} {
            set pins {}
            foreach iterm [$net getITerms] {
                lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
            dict set pins_before [$net getName] [lsort $pins]
        }
    }

    # REPAIR
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental

    # The clock branches over the fanout limit are split in the first round,
    # after the incremental route has started, so that it routes the new and
    # changed nets (flow/clock_fanout.tcl). The extracted wires are read again
    # so that the timer sees the new nets by their estimate; the extraction
    # names pins that have left the old nets, which gives a warning for each
    # (STA-1651) and no other effect.
    if {$round == 1 && [llength [split_clock_fanout 8]]} {
        load_routed_parasitics
    }

    # The resizer judges a net it has buffered by the placement estimate, which
    # lies below the extracted load. Without a margin it left slew and
    # capacitance misses on the extracted wires, so it works 20% inside the
    # limits, and only where a limit is broken.
    #
    # A later round sizes only. In run 11 the second round's repair_design
    # put 4 buffers into the enable nets of the upper-right queue's gate
    # copies, timed them by the placement estimate (-1.0 ns, sized back to
    # +0.015), and their routed wires then read -0.515 ns. Cells that only
    # change size keep their wires, so what a later round repairs holds once
    # routed.
    if {$round == 1} {
        if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]
                || [sta::max_fanout_violation_count]} {
            set design_args {-slew_margin 20 -cap_margin 20 -verbose}
            append_env_var design_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
            repair_design {*}$design_args
        }
        upsize_overloaded
        set sequence sizeup,swap,clone,split
    } else {
        # A master swapped outside the resizer leaves the estimator out of step
        # with the extracted wires, and the next repair then stops with EST-0104
        # (run 30, one driver upsized in round 2). The extracted wires are read
        # again after such a swap. The swapped cells keep their pins and wires.
        if {[upsize_overloaded {-max_capacitance -max_slew}]} {
            load_routed_parasitics
        }
        set sequence sizeup,swap
    }

    # On a routed database the moves that rebuild a buffer tree from the global
    # routes can stop with RSZ-0074, so setup is repaired by sizing, pin swaps,
    # and in the first round cloning and load splits. Hold is repaired to the
    # margin once any hold slack is under half of it.
    buffer_weak_drivers $round
    repair_timing -setup -setup_margin $setup_margin -sequence $sequence -repair_tns 100 -verbose
    if {[worst_hold_slack] < $hold_margin / 2} {
        repair_timing -hold -hold_margin $hold_margin -repair_tns 100 -verbose
    }

    # REMAINING HOLD MISSES
    # repair_timing can leave a few endpoints short. Each gets the largest delay
    # cell that its setup slack can take, in front of its pin. The cells add
    # about 0.6, 0.35 and 0.25 ns at the slow corner, and 0.15 ns of setup slack
    # is kept on top. A cell is never taken out again, because remove_buffers
    # stops on the global routes of a routed database (GRT-0703).
    set delay_cells {sg13g2_dlygate4sd3_1 0.75 sg13g2_dlygate4sd2_1 0.5 sg13g2_dlygate4sd1_1 0.4}
    set inserted 0
    foreach pass {1 2 3} {
        set pins {}
        foreach end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
            lappend pins [get_property $end endpoint]
        }
        set added 0
        foreach pin $pins {
            set setup_slack [get_property $pin slack_max]
            foreach {cell room} $delay_cells {
                if {$setup_slack >= $room} {
                    insert_buffer -buffer_cell $cell -load_pins $pin \
                        -buffer_name eco_hold_${round}_$pass -net_name eco_hold_net_${round}_$pass
                    incr added
                    break
                }
            }
        }
        incr inserted $added
        if {!$added} {
            break
        }
    }
    utl::info FLW 974 "$inserted delay cells inserted, [sta::endpoint_violation_count min] hold violations left."

    # LEGALIZATION
    # Only new and resized cells move.
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $held $name]} {
            if {[$inst getPlacementStatus] ni {FIRM FIXED COVER LOCKED}} {
                dict set changed $name 1
            }
        } elseif {[lindex [dict get $held $name] 1] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
            dict set changed $name 1
        }
    }
    set removed 0
    dict for {name state} $held {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    utl::info FLW 975 "[dict size $changed] cells added or resized, $removed removed."

    set new_cells {}
    dict for {name flag} $changed {
        if {![dict exists $held $name]} {
            lappend new_cells $name
        }
    }
    restore_fences_held
    join_new_cells $new_cells
    if {[dict size $changed] || $removed} {
        if {[catch {detailed_placement} error]} {
            utl::warn FLW 950 "Legalization failed ($error); retried with a wider displacement."
            detailed_placement -max_displacement {2000 400}
        }
    }
    dict for {name state} $held {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [lindex $state 0]
        }
    }
    check_placement -verbose
    source $::env(FLOW_SCRIPTS)/fences_lift.tcl

    # GLOBAL ROUTE
    # The resizer has already taken the wires off the nets it changed. Nets whose
    # pins changed in another way, or whose cells moved, lose theirs here.
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
            continue
        }
        set pins {}
        set moved 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            lappend pins $name/[[$iterm getMTerm] getName]
            if {[dict exists $changed $name]} {
                set moved 1
            } elseif {[dict exists $held $name]} {
                lassign [dict get $held $name] status master location orient
                if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
                    set moved 1
                }
            }
        }
        if {$moved || ![dict exists $pins_before [$net getName]]
                || [dict get $pins_before [$net getName]] ne [lsort $pins]} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    utl::info FLW 976 "$unrouted nets to route."

    # DETAILED ROUTE
    if {$unrouted} {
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
        set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
            -output_maze $::env(RESULTS_DIR)/maze_eco.log] $arguments]
        detailed_route {*}$route_args

        # ANTENNAS
        # Diodes go where a ratio comes within 10% of the rule, as after the main
        # route, so that the rerouted nets keep the same margin
        # (flow/antenna_margin.tcl).
        set repairs [repair_antenna_margin $route_args eco_$round 3]
        check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
        if {[check_antennas]} {
            utl::warn FLW 979 "Antenna violations are left after $repairs rounds of repair."
        }
        if {![design_is_routed] || [drt::detailed_route_num_drvs]} {
            utl::error FLW 977 "The ECO route has [drt::detailed_route_num_drvs] violations or unrouted nets."
        }
    }
    return $unrouted
}

read_routed_parasitics $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_3_eco_before.spef
report_closure "Before the ECO"

# CHANNEL FENCES
# New cells at the macro inputs cannot be legalized inside a fence they do
# not belong to (DPL-0036), so the fences stay lifted for the repairs and
# the routes. They come back for each round's legalization, where the new
# cells that serve one channel have joined its fence (join_new_cells).
source $::env(FLOW_SCRIPTS)/fences_lift.tcl

# ROUNDS
# The first round times the nets it changes by their placement estimate, and
# that overrated the wire delay on long nets, so hold misses of up to 0.14 ns
# came back once they were extracted. A second round repairs them on the
# extracted wires. Each round repairs before it reroutes. In run 11 the
# reroute of round 2 took 0.5 ns from gate enables that its repair_design had
# buffered by the estimate, so later rounds only size cells, and a setup miss
# left by a reroute gets a round too, as does a hold slack under half the
# hold margin.
set changed 0
foreach round {1 2 3} {
    set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    if {$round > 1 && $setup_slack >= $setup_margin / 2 && [worst_hold_slack] >= $hold_margin / 2
            && ![sta::max_slew_violation_count] && ![sta::max_capacitance_violation_count]} {
        break
    }
    if {![eco_round $round $hold_margin $setup_margin]} {
        break
    }
    set changed 1
    set copy $::env(OBJECTS_DIR)/5_3_eco.odb
    write_db $copy
    read_routed_parasitics $copy $::env(RESULTS_DIR)/5_3_eco_round$round.spef
    file delete $copy
    report_closure "After ECO round $round"
}
if {!$changed} {
    utl::info FLW 978 "The ECO changed nothing."
}

source $::env(FLOW_SCRIPTS)/route_fences.tcl
