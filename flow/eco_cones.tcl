# CELL FUNCTIONS
# Each combinational output of the standard cells becomes a procedure over
# its input pins, in pin name order, on words of patterns. Tie cells have
# constant functions and are handled by their role.
namespace eval ::cell_function {}

proc read_cell_functions {liberty} {
    set file [open $liberty]
    set cell ""
    set pin ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
            set pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*[A-Za-z][^"]*)"} $line -> function]} {
            set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
            set body [string map {! ~ * & + |} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$&}]]
            proc ::cell_function::${cell}/$pin $inputs "expr {($body) & \$::pattern_mask}"
            set ::function_inputs($cell/$pin) $inputs
        }
    }
    close $file
}

# SYNTHESIZED NETLISTS
# The netlists are flat Yosys output: one module, no assign statements,
# and bus pins only on the macros. Names are kept without the escape.
proc plain_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
    }
    return $text
}

proc output_pins {cell} {
    if {![info exists ::output_pins($cell)]} {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            utl::error FLW 800 "Cell $cell has no LEF."
        }
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} {
                lappend pins [$mterm getName]
            }
        }
        set ::output_pins($cell) $pins
    }
    return $::output_pins($cell)
}

proc read_netlist {side path} {
    namespace eval ::netlist::$side {
        variable cell
        variable pins
        variable driver
        variable inputs {}
        variable outputs {}
    }
    upvar #0 ::netlist::${side}::cell cell ::netlist::${side}::pins pins \
        ::netlist::${side}::driver driver ::netlist::${side}::inputs inputs \
        ::netlist::${side}::outputs outputs
    set file [open $path]
    set inst ""
    while {[gets $file line] >= 0} {
        if {$inst ne ""} {
            if {[regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin expression]} {
                set expression [string trim $expression]
                if {[string index $expression 0] eq "\{"} {
                    set bits [split [string trim $expression "\{\} "] ,]
                    set index [llength $bits]
                    foreach bit $bits {
                        incr index -1
                        dict set pins($inst) "$pin\[$index\]" [plain_name $bit]
                    }
                } else {
                    dict set pins($inst) $pin [plain_name $expression]
                }
            } elseif {[regexp {^\s+\);} $line]} {
                set inst ""
            }
        } elseif {[regexp {^\s+(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range high low port]} {
            if {$range eq ""} {
                lappend ${direction}s $port
            } else {
                for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
                    lappend ${direction}s "$port\[$index\]"
                }
            }
        } elseif {[regexp {^\s+(\S+)\s+(\\\S+ |\S+)\s*\($} $line -> type name]} {
            set inst [plain_name $name]
            set cell($inst) $type
            set pins($inst) {}
        } elseif {[regexp {^\s+assign\s} $line]} {
            utl::error FLW 802 "$path has assign statements, which are not read."
        }
    }
    close $file

    foreach inst [array names cell] {
        foreach pin [output_pins $cell($inst)] {
            if {[dict exists $pins($inst) $pin]} {
                set driver([dict get $pins($inst) $pin]) [list $inst $pin]
            }
        }
    }
    utl::info FLW 801 "[file tail [file dirname $path]]/[file tail $path]: [array size cell] cells."
}

# CELL ROLES
# Registers, clock gates and macros bound the cones. Buffers and delay
# cells pass their input on, and tie cells are constants.
proc cell_role {type} {
    switch -glob $type {
        sg13g2_*df* - sg13g2_dll* - sg13g2_*lgcp* - RM_* {return state}
        sg13g2_buf_* - sg13g2_dlygate* {return buffer}
        sg13g2_tiehi {return one}
        sg13g2_tielo {return zero}
        default {return logic}
    }
}

# PATTERNS
# A cone input (register or macro output, port) gets the same patterns in
# every netlist, drawn from a generator seeded with its name.
set ::pattern_words 128
set ::pattern_mask [expr {(1 << (64 * $::pattern_words)) - 1}]

proc leaf_patterns {name} {
    if {![info exists ::leaf_patterns($name)]} {
        set state 1469598103934665603
        foreach code [scan $name [string repeat %c [string length $name]]] {
            set state [expr {(($state ^ $code) * 1099511628211) & 0xFFFFFFFFFFFFFFFF}]
        }
        set value 0
        for {set word 0} {$word < $::pattern_words} {incr word} {
            set state [expr {($state * 6364136223846793005 + 1442695040888963407) & 0xFFFFFFFFFFFFFFFF}]
            set value [expr {($value << 64) | ($state ^ ($state >> 29))}]
        }
        set ::leaf_patterns($name) $value
    }
    return $::leaf_patterns($name)
}

# Value of a net of a synthesized netlist
proc net_value {side net} {
    upvar #0 ::netlist::${side}::value value
    if {[info exists value($net)]} {
        return $value($net)
    }
    upvar #0 ::netlist::${side}::cell cell ::netlist::${side}::pins pins \
        ::netlist::${side}::driver driver
    if {[regexp {^1'[bh]([01])$} $net -> bit]} {
        set result [expr {$bit ? $::pattern_mask : 0}]
    } elseif {![info exists driver($net)]} {
        set result [leaf_patterns $net]
    } else {
        lassign $driver($net) inst pin
        set type $cell($inst)
        switch [cell_role $type] {
            state {set result [leaf_patterns $inst/$pin]}
            buffer {set result [net_value $side [dict get $pins($inst) A]]}
            one {set result $::pattern_mask}
            zero {set result 0}
            default {
                set arguments {}
                foreach input $::function_inputs($type/$pin) {
                    lappend arguments [net_value $side [dict get $pins($inst) $input]]
                }
                set result [::cell_function::$type/$pin {*}$arguments]
            }
        }
    }
    set value($net) $result
    return $result
}

# ENDPOINTS
# Every input of a register, clock gate or macro but its clock, and every
# output port, with the value that reaches it.
proc netlist_endpoints {side} {
    upvar #0 ::netlist::${side}::cell cell ::netlist::${side}::pins pins \
        ::netlist::${side}::outputs outputs
    set ends [dict create]
    foreach inst [array names cell] {
        set type $cell($inst)
        if {[cell_role $type] ne "state"} {
            continue
        }
        set driven [output_pins $type]
        dict for {pin net} $pins($inst) {
            regsub {\[[0-9]+\]$} $pin {} name
            if {$name ni $driven && $name ni {CLK A_CLK}} {
                dict set ends $inst/$pin [net_value $side $net]
            }
        }
    }
    foreach port $outputs {
        dict set ends $port [net_value $side $port]
    }
    return $ends
}

# LAYOUT NETLIST
# The same values on the database. Scan flops count as registers, antenna
# diodes and fill have no output, and an input port stands for itself
# whether or not it has a buffer.
proc database_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc database_value {net} {
    if {[info exists ::database_value($net)]} {
        return $::database_value($net)
    }
    # A bignum compared as a string is converted to decimal, so the search
    # keeps a flag rather than testing the value.
    set found 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set result [leaf_patterns [$bterm getName]]
            set found 1
        }
    }
    if {!$found} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set type [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set found 1
            switch [cell_role $type] {
                state {set result [leaf_patterns [database_name $inst]/$pin]}
                buffer {set result [database_value [[$inst findITerm A] getNet]]}
                one {set result $::pattern_mask}
                zero {set result 0}
                default {
                    set arguments {}
                    foreach input $::function_inputs($type/$pin) {
                        set input_net [[$inst findITerm $input] getNet]
                        if {$input_net eq "NULL"} {
                            utl::error FLW 803 "[$inst getName]/$input is unconnected."
                        }
                        lappend arguments [database_value $input_net]
                    }
                    set result [::cell_function::$type/$pin {*}$arguments]
                }
            }
        }
    }
    if {!$found} {
        set result [leaf_patterns "undriven [$net getName]"]
    }
    set ::database_value($net) $result
    return $result
}

proc database_endpoints {block} {
    set ends [dict create]
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getName]
        if {[cell_role $type] ne "state"} {
            continue
        }
        set name [database_name $inst]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $pin in {CLK A_CLK SCD SCE} || [$iterm getNet] eq "NULL"} {
                continue
            }
            dict set ends $name/$pin [database_value [$iterm getNet]]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
            dict set ends [$bterm getName] [database_value [$bterm getNet]]
        }
    }
    return $ends
}
