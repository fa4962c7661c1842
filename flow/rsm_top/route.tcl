# ============================================================================
# route.tcl: top global routing and repair
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. clock_balance.tcl]

set design_dir $::env(DESIGN_DIR)
set reports    $::env(REPORTS_DIR)

read_kit {slow fast}
foreach {corner view} {slow ss fast ff} {
    read_liberty -corner $corner $::env(SERDES_VIEWS)/serdes_rx_$view.lib
    read_liberty -corner $corner $::env(SLICE_VIEWS)/rsm_slice_$view.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}
read_db $design_dir/5_cts.odb
set_flow_rc
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_flow_sdc $::env(SDC_FILE)

# Shift-mode enable, no setup path at the functional period (see cts.tcl)
set_false_path -setup -from [get_ports scan_en]
set_dont_use $dont_use_cells

proc timing_line {label} {
    set line $label
    foreach corner {slow fast} {
        append line [format "\n  %-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    return $line
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M7 0.25

# Without -allow_congestion, global routing stops with an error on any
# overflow that remains, so detailed routing never starts on one.
global_route -congestion_report_file $reports/6_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
set report [open $reports/6_route.rpt w]
puts $report [timing_line "global route"]
flush $report

# Slices against the top's registers
set slice_path [clock_tree_path $::env(SLICE_VIEWS)/rsm_slice_ss.lib]
set slice_insertion [expr {([dict get $slice_path min] + [dict get $slice_path max]) / 2.0}]
set slice_pins [get_pins u_slice*/core_clk]
proc slice_lag {} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        }
    }
    set slices [mean_of [lmap pin $::slice_pins { get_property $pin arrival_max_rise }]]
    return [expr {$slices + $::slice_insertion - [mean_of $arrivals]}]
}
puts $report [format "slices against the top's registers: %+.1f ps" [slice_lag]]
flush $report

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# The top is routed again from scratch after repair, as incremental global
# routing stopped on hold buffers in the slice (GRT-0228).
repair_design
repair_timing -setup
# Hold repair on these parasitics ran for over 30 minutes without a first
# progress line on 2,825 endpoints (run r13), so ROUTE_HOLD_REPAIR = 0 can
# leave it to the tree stage's repair, and its record says so.
if {![info exists ::env(ROUTE_HOLD_REPAIR)] || $::env(ROUTE_HOLD_REPAIR)} {
    repair_timing -hold -hold_margin 6
}
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/6_grt_congestion_repair.rpt -verbose

estimate_parasitics -global_routing
puts $report [timing_line "global route, repaired"]
puts $report [format "slices against the top's registers after repair: %+.1f ps" [slice_lag]]
puts $report "global route overflow 0"
flush $report
close $report
write_db $design_dir/6_grt.odb
stage_done global_route
