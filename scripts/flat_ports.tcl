# ============================================================================
# flat_ports.tcl: flat slack at every slice port
# ============================================================================

# Same session as flat_timing.tcl, from the environment, with the report
# named by FLAT_PORTS_REPORT. The report is written only when complete.
source [file join [file dirname [info script]] flat_design.tcl]

foreach name {FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_PORTS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
if {[info exists ::env(FLAT_PARASITICS)] && $::env(FLAT_PARASITICS) ne "spef"} {
    error "FLAT_PARASITICS is '$::env(FLAT_PARASITICS)': port figures need the extracted parasitics"
}
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

foreach file [list $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF)] {
    if {![file isfile $file]} { error "missing input $file" }
}
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slice_instances {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# Clocks propagated before the SDC is read, as in flat_timing.tcl
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $root/constraints/rsm_top.sdc
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_propagated_clock [all_clocks]

# Only loaded drivers need wires, as in flat_timing.tcl
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read the parasitic annotation report:\n$annotation"
}
set missing 0
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
        set section [expr {$partially eq "" ? "none" : "partial"}]
    } elseif {$section eq "none" && [set name [string trim $line]] ne ""} {
        set driver [get_pins -quiet $name]
        if {![llength $driver]} { set driver [get_ports -quiet $name] }
        if {[llength [get_fanout -from $driver -flat -levels 1]] > 1} { incr missing }
    }
}
if {$missing || $partial} {
    error "parasitics missing on $missing loaded drivers and incomplete on $partial"
}

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------

# The load of worst slack and its slack, or nothing where no timed path
# crosses the port
proc worst {pins side} {
    set found {}
    foreach pin $pins {
        set value [get_property $pin slack_$side]
        if {$value in {INF -INF}} continue
        if {![llength $found] || $value < [lindex $found 1]} { set found [list $pin $value] }
    }
    return $found
}

# The launching register of the worst path into a pin: the first clock pin
# met on the way back from it
proc launch_register {pin} {
    set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] max]
    if {$path eq "NULL"} { return "-" }
    foreach step [$path pins] {
        if {[sta::is_clock $step]} { return [get_full_name [$step instance]] }
    }
    return [get_full_name [lindex [$path pins] end]]
}

# The capturing register beyond a pin, found by following the fanout of
# worst setup slack to an endpoint
proc capture_register {pin} {
    for {set step 0} {$step < 200} {incr step} {
        set next ""
        set edges [[lindex [$pin vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ni {wire combinational}} continue
            set to [$edge to_pin]
            set value [get_property $to slack_max]
            if {$value in {INF -INF}} continue
            if {$next eq "" || $value < $best} { set next $to; set best $value }
        }
        $edges finish
        if {$next eq ""} {
            return [expr {[$pin is_top_level_port] ? [get_full_name $pin] : [get_full_name [$pin instance]]}]
        }
        set pin $next
    }
    error "no endpoint within 200 steps of [get_full_name $pin]"
}

set rows {}
set clocks 0
foreach slice $slice_instances {
    foreach port [lsort -dictionary [lmap pin [get_pins $slice/*] { get_full_name $pin }]] {
        set hierarchical [get_pins $port]
        set direction [get_property $hierarchical direction]
        if {$direction ni {input output}} { error "$port is of direction $direction" }

        # Loads of the port's net on the far side of the slice edge
        set loads {}
        set clock 0
        set pins [$hierarchical connected_pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {![$pin is_leaf] || ![$pin is_load]} continue
            if {[sta::is_clock $pin]} { set clock 1 }
            set inside [string match $slice/* [get_full_name $pin]]
            if {($direction eq "input") == $inside} { lappend loads $pin }
        }
        $pins finish
        if {$clock} { incr clocks; continue }

        set setup [worst $loads max]
        set hold  [worst $loads min]
        set register "-"
        if {[llength $setup]} {
            set pin [lindex $setup 0]
            set register [expr {$direction eq "input" ? [launch_register $pin] : [capture_register $pin]}]
        }
        set figures [lmap found [list $setup $hold] {
            expr {[llength $found] ? [format %.1f [lindex $found 1]] : "none"}
        }]
        lappend rows [list $slice [string range $port [string length $slice/] end] $direction {*}$figures $register]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set temporary $::env(FLAT_PORTS_REPORT).partial
set report [open $temporary w]
puts $report "# flat_ports.tcl: $corner corner, $mode mode, [file tail $::env(FLAT_TOP_SPEF)] and 4 x [file tail $::env(FLAT_SLICE_SPEF)]"
puts $report [format "%-9s %-20s %-9s %9s %9s  %s" instance port direction setup_ps hold_ps register]
foreach row $rows {
    puts $report [format "%-9s %-20s %-9s %9s %9s  %s" {*}$row]
}
puts $report "end [llength $rows] ports, $clocks clock ports left out"
close $report
file rename -force $temporary $::env(FLAT_PORTS_REPORT)
puts "flat_ports: [llength $rows] ports of [llength $slice_instances] slices at the $corner corner"
