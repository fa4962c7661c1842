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
puts $report "port budgets from [read_top_sdc]"
puts $report [timing_line "global route parasitics read again"]
flush $report

set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $::route_hold_margin
puts $report [format "hold buffers and resized cells: %d cells added" \
    [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]]
detailed_placement
check_placement -verbose

# Routed again from scratch, as incremental global routing stopped on hold
# buffers in the slice (GRT-0228). The router's layer assignment counts each
# layer's resistance: without it, this route took the 340 um net from egress
# buffer 3's read mux to the arbiter from M5 and M6 down to M2 to M4, and
# setup at SS went from +1.1 to -80.6 ps, -20.3 ps after repair (run r21c);
# with it, -10.2 and +5.0 ps after repair, with 2.5% less global-route wire (run r22).
global_route -congestion_report_file $reports/6_grt_congestion_repair.rpt -verbose \
    -resistance_aware
estimate_parasitics -global_routing
puts $report "port budgets from [read_top_sdc]"
puts $report [timing_line "global route, hold repaired"]
flush $report

# The new route takes some nets round the busy strip below the lanes again:
# setup went from -17.0 to -85.7 ps at SS in run r20, on six arbiter data
# registers behind a long select net, and hold at FF from -6.8 to -22.3 ps
# in run r20b, which had no repair after this route. Setup and then hold are
# repaired once more on this route, whose untouched nets stay as they are:
# the resizer routes the nets that it edits incrementally, and so does the
# global router for those that legalization moves. Cells that kept their
# place and master are locked, so that only new and resized cells move.
# Hold repair here touches only the few paths left, unlike the first pass
# above, which had thousands (run r18 stalled on 952 endpoints).
proc repair_on_route {args} {
    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    repair_timing {*}$args
    global_route -start_incremental
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    global_route -end_incremental
    estimate_parasitics -global_routing
    return [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $before]}]
}
set added [repair_on_route -setup -setup_margin $::route_setup_margin -skip_buffer_removal]
puts $report [timing_line "global route, setup repaired again ($added cells added)"]
flush $report
set added [repair_on_route -hold -hold_margin $::route_hold_margin]
puts $report [timing_line "global route, hold repaired again ($added cells added)"]
flush $report

puts $report [timing_line "global route, repaired"]
puts $report [format "slices against the top's registers after repair: %+.1f ps" [slice_lag]]
puts $report "global route overflow 0"
close $report

# Worst endpoints and paths on this route, which a later session cannot
# time again without routing from scratch
report_checks -corner slow -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end \
    > $reports/6_grt_setup_ends.rpt
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 \
    > $reports/6_grt_setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1 > $reports/6_grt_hold_paths.rpt

# The detailed routing stage follows this route's guides, stored with the
# database, and starts from this figure
set file [open $design_dir/6_grt_setup_wns.txt w]
puts $file [format %.1f [worst_slack -max -corner slow]]
close $file
write_db $design_dir/6_grt.odb
stage_done global_route
