# CONSTRAINTS
# The written SDC keeps the reference register that the tree step chose for
# the port budgets. The flow constraints are not read again, because OpenSTA
# can crash once an input delay with a reference pin is replaced.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The fill step clears HOLD_SLACK_MARGIN from the environment, so the
# flow's hold margin of 0.1 ns is repeated here.
set hold_margin 0.1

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
    estimate_parasitics -placement
    foreach {corner scale} {slow 1.12 fast 0.88} {
        exec sed "0,/^\\*C_UNIT/s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $spef.$corner
        read_spef -corner $corner $spef.$corner
        file delete $spef.$corner
    }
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
}

# ECO ROUND
# Cells already placed stay where they are, and only the nets that the round
# changes are routed again. Returns the number of nets routed.
proc eco_round {round hold_margin} {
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
        upsize_overloaded {-max_capacitance -max_slew}
        set sequence sizeup,swap
    }

    # On a routed database the moves that rebuild a buffer tree from the global
    # routes can stop with RSZ-0074, so setup is repaired by sizing, pin swaps,
    # and in the first round cloning and load splits. Hold is repaired to the
    # margin once any endpoint fails.
    repair_timing -setup -sequence $sequence -repair_tns 100 -verbose
    if {[sta::endpoint_violation_count min]} {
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
        set repairs 0
        while {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] && $repairs < 3} {
            repair_antennas
            detailed_route {*}$route_args
            incr repairs
        }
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
# not belong to (DPL-0036), so the fences stay lifted until the routes are
# done.
source $::env(FLOW_SCRIPTS)/fences_lift.tcl

# ROUNDS
# The first round times the nets it changes by their placement estimate, and
# that overrated the wire delay on long nets, so hold misses of up to 0.14 ns
# came back once they were extracted. A second round repairs them on the
# extracted wires. Each round repairs before it reroutes. In run 11 the
# reroute of round 2 took 0.5 ns from gate enables that its repair_design had
# buffered by the estimate, so later rounds only size cells, and a setup miss
# left by a reroute gets a round too.
set changed 0
foreach round {1 2 3} {
    if {$round > 1 && ![sta::endpoint_violation_count max] && ![sta::endpoint_violation_count min]
            && ![sta::max_slew_violation_count] && ![sta::max_capacitance_violation_count]} {
        break
    }
    if {![eco_round $round $hold_margin]} {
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
