# ============================================================================
# detail_route.tcl: top detailed routing
# ============================================================================

source [file join [file dirname [info script]] route_settings.tcl]

load_top $design_dir/6_grt.odb

# Detailed routing takes most of the run and tends to gain setup slack, so it
# starts only from a top within ROUTE_SETUP_FLOOR (20 ps by default) of setup
# at SS on the global route. A first pass to GDS may set the floor lower, and
# its record says so. The route stage's guides are stored with the database
# and its setup figure beside it: a global route from scratch here would
# differ from the one that the route stage repaired.
set floor [expr {[info exists ::env(ROUTE_SETUP_FLOOR)] ? $::env(ROUTE_SETUP_FLOOR) : -20}]
set file [open $design_dir/6_grt_setup_wns.txt]
set setup_slow [string trim [read $file]]
close $file
if {![string is double -strict $setup_slow]} { error "detail_route.tcl: no setup figure in 6_grt_setup_wns.txt" }
set report [open $reports/6_detail_route.rpt w]
puts $report [format "setup WNS at SS on the global route %.1f ps, floor for detailed routing %.0f ps" $setup_slow $floor]
if {$setup_slow < $floor} {
    close $report
    error "detail_route.tcl: setup WNS [format %.1f $setup_slow] ps at global route, fix before routing"
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The layers come from set_routing_layers above (M2 to M7). ROUTE_ITERATIONS
# caps the router's search and repair passes for a first pass to GDS.
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
detailed_route \
    -output_drc $reports/6_route_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter $iterations \
    -verbose 1

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set file [open $reports/6_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts $report "detailed route violations $violations"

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
puts [exec cat $reports/6_detail_route.rpt]

write_db $design_dir/6_route.odb
stage_done route

# ROUTE_KEEP_VIOLATIONS = 1 lets a first pass go on to GDS with the router's
# markers left in, for sign-off's DRC to count. Its record must list them.
if {$violations && !([info exists ::env(ROUTE_KEEP_VIOLATIONS)] && $::env(ROUTE_KEEP_VIOLATIONS))} {
    error "detail_route.tcl: $violations routing violations"
}
