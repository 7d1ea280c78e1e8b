# ANTENNA RATIO MARGIN
# The flow keeps every antenna ratio at least 10% under its rule.
# repair_antennas -ratio_margin 10 judges the partial ratios against the
# reduced rule, but not the cumulative ones: in run 27 its third to fifth
# rounds after detailed routing found nothing, and the final base still had
# 78 cumulative-area ratios within 10% of the rule (the highest 199.57 of
# 200 on Metal3), all read by scripts/antenna_margin.py from check_antennas
# -verbose. The procedures here read the same report, give each gate that
# lies within the margin a diode of its own beside its cell, and route the
# nets that took one again. Sourced by the detailed-route hook, the timing
# ECO and the ECO layout.

# Gates within the margin, as {instance pin net} triples, read from
# check_antennas -verbose as scripts/antenna_margin.py reads it. A line that
# is not understood stops the flow.
proc antenna_margin_gates {report margin} {
    check_antennas -verbose -report_file $report
    set file [open $report]
    set net ""
    set pin ""
    set ratio ""
    set gates [dict create]
    set number 0
    set read 0
    while {[gets $file line] >= 0} {
        incr number
        set text [string trim $line]
        if {$text eq ""} {
            continue
        }
        if {[regexp {^Net:\s+(\S+)} $text -> name]} {
            set net $name
        } elseif {[regexp {^Pin:\s+(\S+)} $text -> name]} {
            set pin $name
            incr read
        } elseif {[string match "Layer:*" $text] || [string match {\[INFO*} $text]
                || [string match {\[WARNING*} $text]} {
            continue
        } elseif {[string first "area ratio:" $text] >= 0} {
            set ratio [string trim [lindex [split $text :] end]]
        } elseif {[regexp {^Required ratio:\s+([0-9.]+)\s+\((.+)\)$} $text -> required kind]} {
            if {$ratio eq "" || $pin eq ""} {
                close $file
                utl::error FLW 990 "$report line $number: a rule without a ratio."
            }
            if {$required > 0 && $ratio >= $required * (1 - $margin / 100.0)} {
                dict set gates $pin $net
            }
            set ratio ""
        } else {
            close $file
            utl::error FLW 991 "$report line $number not understood: $text"
        }
    }
    close $file
    if {!$read} {
        utl::error FLW 989 "$report lists no gate."
    }
    set found {}
    dict for {pin net} $gates {
        if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm]} {
            utl::error FLW 992 "Antenna report pin $pin has no instance."
        }
        lappend found [list $inst_name $mterm $net]
    }
    return $found
}

# Each gate gets an sg13g2_antennanp at its pin, legalized while every
# other cell is held; the wires of its net are taken off and the net is
# routed again globally. Gates whose net took a diode from repair_antennas
# in the same round are left out. Returns the number of diodes.
proc insert_margin_diodes {gates tag skip_nets} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        utl::error FLW 993 "No sg13g2_antennanp master."
    }
    set held {}
    set diodes {}
    set nets [dict create]
    foreach gate $gates {
        lassign $gate inst_name mterm net_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            utl::error FLW 994 "Antenna report names $inst_name, which is not in the database."
        }
        set iterm [$inst findITerm $mterm]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 995 "Antenna report names $inst_name/$mterm, which has no net."
        }
        set net [$iterm getNet]
        if {[dict exists $skip_nets [$net getName]]} {
            continue
        }
        set index 0
        while {[$block findInst ANTENNA_MARGIN_${tag}_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master ANTENNA_MARGIN_${tag}_$index]
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            lassign [$inst getLocation] x y
        }
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend diodes $diode
        dict set nets [$net getName] $net
    }
    if {![llength $diodes]} {
        return 0
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {PLACED FIRM} && $inst ni $diodes} {
            lappend held [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach entry $held {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [llength $diodes]
}

# Rounds of repair_antennas with a ratio margin, diodes at the gates that
# stay within the margin, and a detailed route, until no gate is within the
# margin or the rounds run out. Returns the rounds taken.
proc repair_antenna_margin {route_args tag max_rounds} {
    set block [ord::get_db_block]
    set report $::env(REPORTS_DIR)/antenna_margin_$tag.rpt
    set rounds 0
    while 1 {
        set violations [check_antennas]
        set gates [antenna_margin_gates $report 10]
        # The verbose report is about 200 MB; the gates within the margin
        # are kept in a short list instead.
        file delete $report
        set list [open $::env(REPORTS_DIR)/antenna_margin_$tag.txt [expr {$rounds ? "a" : "w"}]]
        puts $list "after $rounds rounds: $violations nets over the rule, [llength $gates] gates within 10%"
        foreach gate $gates {
            puts $list "  [join $gate { }]"
        }
        close $list
        utl::info FLW 996 "Antennas ($tag, after $rounds rounds): $violations nets over the rule,\
            [llength $gates] gates within 10% of it."
        if {(!$violations && ![llength $gates]) || $rounds >= $max_rounds} {
            break
        }
        set before [dict create]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
                dict set before [$inst getName] 1
            }
        }
        repair_antennas -ratio_margin 10
        set skip [dict create]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && ![dict exists $before [$inst getName]]} {
                set net [[$inst findITerm A] getNet]
                if {$net ne "NULL"} {
                    dict set skip [$net getName] 1
                }
            }
        }
        source $::env(FASTROUTE_TCL)
        global_route -start_incremental
        set added [insert_margin_diodes $gates ${tag}_$rounds $skip]
        global_route -end_incremental
        utl::info FLW 997 "Antenna round [expr {$rounds + 1}] ($tag): repair_antennas diodes on\
            [dict size $skip] nets, $added diodes at gates within the margin."
        detailed_route {*}$route_args
        incr rounds
    }
    if {$violations} {
        utl::warn FLW 998 "$violations antenna violations left after $rounds rounds ($tag)."
    }
    if {[llength $gates]} {
        utl::warn FLW 999 "[llength $gates] gates within 10% of their antenna rule after $rounds rounds ($tag)."
    }
    return $rounds
}
