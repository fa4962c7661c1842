# ============================================================================
# detail_route.tcl: top detailed routing, in two saved steps
# ============================================================================

source [file join [file dirname [info script]] route_settings.tcl]

# ROUTE_STEP selects the step. The first step starts from the global route
# and stops after ROUTE_PASSES passes of the router, writing its database
# with the markers left in it. The second step loads that database and runs
# the router again: it keeps every wire that it reads and mends the markers
# (a probe on a small design and the record of run r26). Each step's
# database is saved, so that a session that ends during the second step
# loses only that step.
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "first"}]
if {$step ni {first repair}} { error "detail_route.tcl: ROUTE_STEP is first or repair, not $step" }

if {$step eq "first"} {
    load_top $design_dir/6_grt.odb

    # Detailed routing takes most of the run and tends to gain setup slack,
    # so it starts only from a top within ROUTE_SETUP_FLOOR (20 ps by
    # default) of setup at SS on the global route. A first pass to GDS may
    # set the floor lower, and its record says so. The route stage's guides
    # are stored with the database and its setup figure beside it: a global
    # route from scratch here would differ from the one that the route stage
    # repaired.
    set floor [expr {[info exists ::env(ROUTE_SETUP_FLOOR)] ? $::env(ROUTE_SETUP_FLOOR) : -20}]
    set file [open $design_dir/6_grt_setup_wns.txt]
    set setup_slow [string trim [read $file]]
    close $file
    if {![string is double -strict $setup_slow]} { error "detail_route.tcl: no setup figure in 6_grt_setup_wns.txt" }
    set report [open $reports/6_route_first.rpt w]
    puts $report [format "setup WNS at SS on the global route %.1f ps, floor for detailed routing %.0f ps" $setup_slow $floor]
    if {$setup_slow < $floor} {
        close $report
        error "detail_route.tcl: setup WNS [format %.1f $setup_slow] ps at global route, fix before routing"
    }
    # The router counts its passes from 0 and stops after the one numbered
    # -droute_end_iter, so N passes end at N - 1.
    if {![info exists ::env(ROUTE_PASSES)] || ![string is integer -strict $::env(ROUTE_PASSES)] || $::env(ROUTE_PASSES) < 1} {
        error "detail_route.tcl: ROUTE_PASSES must be a positive integer"
    }
    set last [expr {$::env(ROUTE_PASSES) - 1}]
    set drc_file $reports/6_route_first_drc.rpt
    set out_db   $design_dir/6_route_first.odb
} else {
    load_top $design_dir/6_route_first.odb
    set file [open $reports/6_route_first_drc.rpt]
    set first_markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    set report [open $reports/6_route_repair.rpt w]
    puts $report "markers after the first step $first_markers"
    # ROUTE_ITERATIONS caps the second step's passes for a first pass to GDS.
    set last [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
    set drc_file $reports/6_route_repair_drc.rpt
    set out_db   $design_dir/6_route.odb
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The layers come from set_routing_layers above (M2 to M7). A first step
# that left no marker leaves the second nothing to route.
# The second step runs the router through route_resume.tcl, which takes the
# nets of pins without access point (DRT-1231) from their guides and starts
# it again, at most ROUTE_RESTARTS times (4 by default).
if {$step eq "repair" && $first_markers == 0} {
    close [open $drc_file w]
} elseif {$step eq "repair"} {
    source [file join [file dirname [info script]] route_resume.tcl]
    set restarts [expr {[info exists ::env(ROUTE_RESTARTS)] ? $::env(ROUTE_RESTARTS) : 4}]
    set restarted [route_resume_run $reports/6_route_resume.log $restarts $report \
        -output_drc $drc_file \
        -drc_report_iter_step 1 \
        -droute_end_iter $last \
        -verbose 1]
    puts $report "router restarts after DRT-1231 $restarted"
} else {
    detailed_route \
        -output_drc $drc_file \
        -drc_report_iter_step 1 \
        -droute_end_iter $last \
        -verbose 1
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The router writes its marker report at the end, empty when none is left.
if {![file exists $drc_file]} { error "detail_route.tcl: no marker report $drc_file" }
set file [open $drc_file]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts $report "detailed route violations after the $step step $violations"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $report [format "top cell area %.1f um2 (taps excluded)" $cell_area]
close $report
puts [exec cat [expr {$step eq "first" ? "$reports/6_route_first.rpt" : "$reports/6_route_repair.rpt"}]]

write_db $out_db
stage_done [expr {$step eq "first" ? "route_first" : "route"}]

# The first step keeps its markers for the second. ROUTE_KEEP_VIOLATIONS = 1
# lets a first pass go on to GDS with the router's markers left in, for
# sign-off's DRC to count. Its record must list them.
if {$step eq "repair" && $violations && !([info exists ::env(ROUTE_KEEP_VIOLATIONS)] && $::env(ROUTE_KEEP_VIOLATIONS))} {
    error "detail_route.tcl: $violations routing violations"
}
