# ============================================================================
# route.tcl: slice global and detailed routing
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. clock_balance.tcl]

set design_dir $::env(DESIGN_DIR)
set reports    $::env(REPORTS_DIR)

load_stage $design_dir/5_balance.odb {slow fast}
set ::clock_tree_built 1
read_flow_sdc $::env(SDC_FILE)

# Shift-mode enable, no setup path at the functional period (see cts.tcl)
set_false_path -setup -from [get_ports scan_en]
set_dont_use $dont_use_cells

proc timing_line {label} {
    set line $label
    foreach corner {slow fast} {
        append line [format "  %s setup %7.1f ps TNS %9.1f ps hold %7.1f ps TNS %8.1f ps" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    return $line
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M6 0.25

# Without -allow_congestion, global routing stops with an error on any
# overflow that remains, so detailed routing never starts on one.
global_route -congestion_report_file $reports/6_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
set report [open $reports/6_route.rpt w]
puts $report [timing_line "global route"]
flush $report

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# The slice is routed again from scratch after repair. Incremental global
# routing stopped on hold buffers with an edge usage of 65533 (GRT-0228).
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/6_grt_congestion_repair.rpt -verbose

estimate_parasitics -global_routing
puts $report [timing_line "global route, repaired"]

# Setup again on the new routes, with sizes and Vt only
# A route from scratch after the hold buffers and their legalization moved
# the rotate window's paths from +0.2 to -37.3 ps (run r16). Sizing keeps the
# cells in their rows, so the next route differs little.
foreach round {1 2 3} {
    if {[worst_slack -max -corner slow] >= 0} break
    repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -setup_margin 5
    detailed_placement
    check_placement -verbose
    global_route -congestion_report_file $reports/6_grt_congestion_resize.rpt -verbose
    estimate_parasitics -global_routing
    puts $report [timing_line "global route, resized $round"]
    flush $report
}
lassign [gated_arrivals *u_icg] branches free
dict for {name arrivals} $branches {
    puts $report [format "  %-50s mean arrival %6.1f ps" $name [mean_of $arrivals]]
}
puts $report [format "  %-50s mean arrival %6.1f ps" "free registers" [mean_of $free]]
puts $report "global route overflow 0"
flush $report
write_db $design_dir/6_grt.odb

# Detailed routing takes most of the run and tends to gain setup slack, so it
# starts only from a slice within 20 ps of setup at SS.
set setup_slow [worst_slack -max -corner slow]
if {$setup_slow < -20} {
    close $report
    error "route.tcl: setup WNS [format %.1f $setup_slow] ps at global route, fix at placement first"
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc $reports/6_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set file [open $reports/6_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts $report "detailed route violations $violations"
close $report
puts [exec cat $reports/6_route.rpt]

write_db $design_dir/6_route.odb
stage_done route

if {$violations} { error "route.tcl: $violations routing violations" }
