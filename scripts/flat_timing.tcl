# ============================================================================
# flat_timing.tcl: setup and hold of both levels linked flat
# ============================================================================

# Settings come in the environment, as for flat_design.tcl, with
# FLAT_TOP_SPEF, FLAT_SLICE_SPEF and FLAT_REPORT. FLAT_PARASITICS=none
# times the netlists without wires or clock tree, which is never a pass.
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
    set parasitics [expr {[info exists ::env(FLAT_PARASITICS)] ? $::env(FLAT_PARASITICS) : "spef"}]
    if {$parasitics ni {spef none}} { error "FLAT_PARASITICS is '$parasitics', expected spef or none" }

    # ------------------------------------------------------------------------
    # Parasitics
    # ------------------------------------------------------------------------

    # Each slice instance takes the one slice SPEF under its own path. The
    # top SPEF stops at the slice pins.
    if {$parasitics eq "spef"} {
        foreach name {FLAT_TOP_SPEF FLAT_SLICE_SPEF} {
            if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
                error "missing $name '[expr {[info exists ::env($name)] ? $::env($name) : ""}]'"
            }
        }
        read_spef $::env(FLAT_TOP_SPEF)
        foreach slice $slice_instances {
            read_spef -path $slice $::env(FLAT_SLICE_SPEF)
        }
    }

    # ------------------------------------------------------------------------
    # Constraints
    # ------------------------------------------------------------------------

    # With wires, the clocks are propagated before the SDC is read, so that
    # its port delays count from the registers' mean arrival, as at sign-off.
    # Read first, the ports were timed from the clock source (run r14).
    set ::env(SIGNOFF_MODE) $mode
    if {$parasitics eq "spef"} { set ::clock_tree_built 1 }
    read_sdc $root/constraints/rsm_top.sdc

    # The banks have a typical view only and take 10% at every corner, as
    # the slice's own constraints set for its level.
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

    if {$parasitics eq "spef"} {
        set_propagated_clock [all_clocks]

        # A driver with no load needs no wire (the top's unused scan_in
        # bits), so only loaded drivers count as missing.
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        if {![regexp {Found \d+ unannotated drivers} $annotation] ||
            ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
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
        set line "parasitics missing on $missing loaded drivers, incomplete on $partial"
        if {$missing || $partial} {
            fail "$line, see the annotation report"
        } else {
            pass "$line, from [file tail $::env(FLAT_TOP_SPEF)] and 4 x [file tail $::env(FLAT_SLICE_SPEF)]"
        }
    } else {
        fail "no parasitics and ideal clocks: the figures below are not a timing measurement"
    }

    # ------------------------------------------------------------------------
    # Slack
    # ------------------------------------------------------------------------

    foreach check {setup hold} path_delay {max min} {
        set worst [worst_slack -$path_delay]
        set total [total_negative_slack -$path_delay]
        set line [format "%-5s %s %s  WNS %9.1f ps  TNS %12.1f ps" $check $corner $mode $worst $total]
        if {$worst < 0} { fail $line } else { pass $line }
    }

    if {[info exists ::env(FLAT_REPORT)] && $::env(FLAT_REPORT) ne ""} {
        file mkdir [file dirname $::env(FLAT_REPORT)]
        report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(FLAT_REPORT)
        report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::env(FLAT_REPORT)
        if {[info exists annotation]} {
            set report [open $::env(FLAT_REPORT) a]
            puts $report $annotation
            close $report
        }
    }
} message]

if {$status} { fail "check stopped: $message" }
if {$failures} {
    puts "flat_timing: FAIL"
    exit 1
}
puts "flat_timing: PASS"
exit 0
