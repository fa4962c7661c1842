# ============================================================================
# check_skew.tcl: clock skew across the hierarchy, flat
# ============================================================================

# Settings come in the environment, as for flat_timing.tcl. The spread is
# taken over the rising clock arrival of the late analysis.
set limit 100.0
set failures 0
proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}
proc pass {message} {
    puts "pass  $message"
}

set status [catch {
    source [file join [file dirname [info script]] flat_design.tcl]
    set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]

    # ------------------------------------------------------------------------
    # Clock trees
    # ------------------------------------------------------------------------

    # Each level's clock port must feed buffers and inverters only. A port
    # that reaches registers, clock gates or macros directly has no tree, and
    # the arrivals would be ideal, which measures nothing.
    set clock_ports [list rsm_top [get_ports core_clk]]
    foreach slice $slice_instances { lappend clock_ports $slice [get_pins $slice/core_clk] }
    set trees 1
    foreach {level clock_port} $clock_ports {
        set sinks 0
        foreach cell [get_fanout -from $clock_port -flat -levels 1 -only_cells] {
            if {[get_property $cell is_hierarchical]} continue
            if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} { incr sinks }
        }
        if {$sinks} {
            fail "no clock tree: $level clock port drives $sinks registers, clock gates or macros directly"
            set trees 0
        }
    }

    if {$trees} {

        # --------------------------------------------------------------------
        # Parasitics and constraints
        # --------------------------------------------------------------------

        foreach name {FLAT_TOP_SPEF FLAT_SLICE_SPEF} {
            if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
                error "missing $name '[expr {[info exists ::env($name)] ? $::env($name) : ""}]'"
            }
        }
        read_spef $::env(FLAT_TOP_SPEF)
        foreach slice $slice_instances {
            read_spef -path $slice $::env(FLAT_SLICE_SPEF)
        }
        set ::env(SIGNOFF_MODE) $mode
        read_sdc $root/constraints/rsm_top.sdc
        set_propagated_clock [all_clocks]

        sta::redirect_string_begin
        report_clock_latency -digits 1
        set latency [sta::redirect_string_end]
        if {[info exists ::env(FLAT_REPORT)] && $::env(FLAT_REPORT) ne ""} {
            file mkdir [file dirname $::env(FLAT_REPORT)]
            set report [open $::env(FLAT_REPORT) w]
            puts $report $latency
            close $report
        }

        # --------------------------------------------------------------------
        # Arrivals by group
        # --------------------------------------------------------------------

        set groups {}
        foreach pin [all_registers -clock_pins] {
            set name [get_full_name $pin]
            set master [get_property [get_cells -of_objects $pin] ref_name]
            switch -glob -- $master {
                serdes_rx         { set group "receive macro" }
                fakeram_256x128   { set group "banks" }
                fakeregfile_64x64 { set group "FIFO lanes" }
                default {
                    set group "top registers"
                    foreach slice $slice_instances {
                        if {[string match $slice/* $name]} { set group "$slice registers" }
                    }
                }
            }
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
            if {$path eq "NULL"} { error "no clock arrival at $name" }
            set arrival [expr {[$path arrival] * 1e12}]
            if {![dict exists $groups $group]} {
                dict set groups $group [list 0 $arrival $name $arrival $name]
            }
            lassign [dict get $groups $group] count low low_pin high high_pin
            if {$arrival < $low}  { set low $arrival;  set low_pin $name }
            if {$arrival > $high} { set high $arrival; set high_pin $name }
            dict set groups $group [list [incr count] $low $low_pin $high $high_pin]
        }

        set expected [concat {"top registers"} [lmap slice $slice_instances {string cat "$slice registers"}] \
            {"receive macro" "banks" "FIFO lanes"}]
        set all_low  Inf
        set all_high -Inf
        foreach group $expected {
            if {![dict exists $groups $group]} {
                fail "no clock pin found among the $group"
                continue
            }
            lassign [dict get $groups $group] count low low_pin high high_pin
            puts [format "      %-18s %6d pins, arrival %7.1f to %7.1f ps" $group $count $low $high]
            if {$low < $all_low}   { set all_low $low;   set first_pin $low_pin }
            if {$high > $all_high} { set all_high $high; set last_pin $high_pin }
        }
        set spread [expr {$all_high - $all_low}]
        set line [format "skew %s %s %.1f ps, limit %.0f ps, earliest %s, latest %s" \
            $corner $mode $spread $limit $first_pin $last_pin]
        if {$spread > $limit} { fail $line } else { pass $line }
    }
} message]

if {$status} { fail "check stopped: $message" }
if {$failures} {
    puts "check_skew: FAIL"
    exit 1
}
puts "check_skew: PASS"
exit 0
