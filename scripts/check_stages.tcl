# ============================================================================
# check_stages.tcl: register stages from receive macro to slices
# ============================================================================

# The netlists come in FLAT_TOP_NETLIST and FLAT_SLICE_NETLIST, since sta
# takes no arguments after its script.
set failures 0
proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}
proc pass {message} {
    puts "pass  $message"
}

set status [catch {
    set ::env(FLAT_CORNER) slow
    source [file join [file dirname [info script]] flat_design.tcl]

    # ------------------------------------------------------------------------
    # Register counts behind a pin
    # ------------------------------------------------------------------------

    # The count of a macro pin is the number of top registers on its path.
    # Counts stop at 3, which stands for three or more. A register that is
    # being expanded reads as empty, so a loop through state ends there.
    set limit 3
    set reach_memo {}
    set unexpected {}

    proc merge {result pin count} {
        set count [expr {min($count, $::limit)}]
        set counts {}
        if {[dict exists $result $pin]} { set counts [dict get $result $pin] }
        dict set result $pin [lsort -integer -unique [concat $counts $count]]
        return $result
    }

    # Macro pins and registers that start the paths into a pin. Registers
    # give their own counts, one more than those behind their D pin. The
    # macro starts at its clk pin, so its output pins are found in the cone.
    proc sources {pin} {
        set result {}
        set macro ""
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            set name [get_full_name $start]
            if {[get_property $start is_port]} continue
            set cell [get_cells -of_objects $start]
            set master [get_property $cell ref_name]
            if {$master eq "serdes_rx"} {
                set macro [get_full_name $cell]
            } elseif {[regexp {^(DFF|SDF)} $master]} {
                dict for {macro_pin counts} [reach [get_full_name $cell]] {
                    foreach count $counts { set result [merge $result $macro_pin $count] }
                }
            } else {
                dict set ::unexpected $name $master
            }
        }
        if {$macro ne ""} {
            foreach cone_pin [get_fanin -to $pin -flat] {
                set name [get_full_name $cone_pin]
                if {[string match $macro/rx* $name]} { set result [merge $result $name 0] }
            }
        }
        return $result
    }

    proc reach {register} {
        if {[dict exists $::reach_memo $register]} { return [dict get $::reach_memo $register] }
        dict set ::reach_memo $register {}
        set result {}
        dict for {macro_pin counts} [sources [get_pins $register/D]] {
            foreach count $counts { set result [merge $result $macro_pin [expr {$count + 1}]] }
        }
        dict set ::reach_memo $register $result
        return $result
    }

    # ------------------------------------------------------------------------
    # Top: macro pins to slice stream ports
    # ------------------------------------------------------------------------

    set macro_pins {}
    foreach pin [get_pins u_serdes_rx/rx*] {
        if {[get_property $pin direction] eq "output"} { dict set macro_pins [get_full_name $pin] 0 }
    }
    if {[dict size $macro_pins] != 4 * 266} {
        fail "u_serdes_rx has [dict size $macro_pins] stream output pins, expected [expr {4 * 266}]"
    }

    foreach slice $slice_instances {
        set stream [string index $slice end]
        set ports [get_pins -quiet [list $slice/in_valid $slice/in_sop $slice/in_data* $slice/in_par*]]
        set wrong 0
        set longer {}
        foreach port $ports {
            set port_name [get_full_name $port]
            regsub {^.*/in_} $port_name "u_serdes_rx/rx${stream}_" own
            set found [sources $port]
            if {![dict exists $found $own]} {
                if {$wrong < 5} { fail "$port_name is not reached from $own" }
                incr wrong
            } else {
                dict incr macro_pins $own
            }
            dict for {macro_pin counts} $found {
                if {![string match "u_serdes_rx/rx${stream}_*" $macro_pin]} {
                    if {$wrong < 5} { fail "$port_name is reached from $macro_pin of another stream" }
                    incr wrong
                } elseif {[lindex $counts 0] != 2} {
                    if {$wrong < 5} { fail "$port_name is reached from $macro_pin through [lindex $counts 0] top registers" }
                    incr wrong
                } elseif {[llength $counts] > 1} {
                    dict incr longer [regsub {^.*/} $port_name ""]
                }
            }
        }

        # Beat 0 of a configuration cell stops its own beats 1 and 2 through
        # the framing registers of rsm_config, so in_valid also has paths of
        # three registers from the data pins. They carry no beat and are
        # listed, not counted.
        set also [join [lmap {name pins} $longer {string cat "$name from $pins pins"}] ", "]
        if {$also eq ""} { set also none }
        if {[llength $ports] != 266} {
            fail "$slice has [llength $ports] stream ports, expected 266"
        } elseif {$wrong} {
            fail "$slice: $wrong stream port paths with a count other than 2"
        } else {
            pass "$slice: [llength $ports] stream ports, 2 top registers from rx${stream} on every shortest path, longer paths: $also"
        }
    }

    set missed [dict keys [dict filter $macro_pins value 0]]
    if {[llength $missed]} {
        fail "[llength $missed] macro pins reach no slice port of their own, first [lindex $missed 0]"
    } else {
        pass "every one of [dict size $macro_pins] macro stream pins reaches its own slice port"
    }
    dict for {name master} $unexpected {
        fail "path starts at $name ($master), neither a register nor the macro"
    }

    # ------------------------------------------------------------------------
    # Slices: stream ports straight to the input register
    # ------------------------------------------------------------------------

    foreach slice $slice_instances {
        set ports [get_pins -quiet [list $slice/in_valid $slice/in_sop $slice/in_data* $slice/in_par*]]
        set registers {}
        set wrong 0
        foreach port $ports {
            foreach end [get_fanout -from $port -endpoints_only -flat] {
                set name [get_full_name $end]
                set master ""
                if {![get_property $end is_port]} {
                    set master [get_property [get_cells -of_objects $end] ref_name]
                }
                if {![string match "$slice/*" $name] || ![regexp {^(DFF|SDF)} $master] || ![string match */D $name]} {
                    if {$wrong < 5} { fail "[get_full_name $port] reaches $name ($master), not a slice register input" }
                    incr wrong
                } else {
                    dict set registers $name 1
                }
            }
        }
        if {!$wrong} {
            pass "$slice: [llength $ports] stream ports reach [dict size $registers] input registers and nothing else"
        }
    }
} message]

if {$status} { fail "check stopped: $message" }
if {$failures} {
    puts "check_stages: FAIL"
    exit 1
}
puts "check_stages: PASS"
exit 0
