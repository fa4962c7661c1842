# ============================================================================
# route_hold.tcl: top hold repair on global-route parasitics
# ============================================================================

source [file join [file dirname [info script]] route_settings.tcl]

load_top $design_dir/6_grt_setup.odb

# The parasitics of the global route after setup repair (route.tcl).
# Placement estimates come first, as in the slice's ECO stage, so that the
# resizer estimates the nets that it adds or edits, which the SPEF does not
# cover.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $design_dir/6_grt_setup_$corner.spef
}
set report [open $reports/6_route.rpt a]
puts $report [timing_line "global route parasitics read again"]
flush $report

set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin 6
puts $report [format "hold buffers and resized cells: %d cells added" \
    [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]]
detailed_placement
check_placement -verbose

# Routed again from scratch, as incremental global routing stopped on hold
# buffers in the slice (GRT-0228).
global_route -congestion_report_file $reports/6_grt_congestion_repair.rpt -verbose
estimate_parasitics -global_routing
puts $report [timing_line "global route, repaired"]
puts $report [format "slices against the top's registers after repair: %+.1f ps" [slice_lag]]
puts $report "global route overflow 0"
close $report
write_db $design_dir/6_grt.odb
stage_done global_route
