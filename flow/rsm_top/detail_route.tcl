# ============================================================================
# detail_route.tcl: top detailed routing
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set design_dir $::env(DESIGN_DIR)
set reports    $::env(REPORTS_DIR)

read_kit {slow fast}
foreach {corner view} {slow ss fast ff} {
    read_liberty -corner $corner $::env(SERDES_VIEWS)/serdes_rx_$view.lib
    read_liberty -corner $corner $::env(SLICE_VIEWS)/rsm_slice_$view.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}
read_db $design_dir/6_grt.odb
set_flow_rc
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_flow_sdc $::env(SDC_FILE)

# Shift-mode enable, no setup path at the functional period (see cts.tcl)
set_false_path -setup -from [get_ports scan_en]

# Detailed routing takes most of the run and tends to gain setup slack, so it
# starts only from a top within ROUTE_SETUP_FLOOR (20 ps by default) of setup
# at SS on the global route. A first pass to GDS may set the floor lower, and
# its record says so.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/6_grt_congestion_detail.rpt
estimate_parasitics -global_routing
set floor [expr {[info exists ::env(ROUTE_SETUP_FLOOR)] ? $::env(ROUTE_SETUP_FLOOR) : -20}]
set setup_slow [worst_slack -max -corner slow]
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
