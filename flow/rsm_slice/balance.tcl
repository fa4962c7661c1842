# ============================================================================
# balance.tcl: delays ahead of early gated branches of the slice
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. clock_balance.tcl]

set design_dir $::env(DESIGN_DIR)
set reports    $::env(REPORTS_DIR)

load_stage $design_dir/5_cts.odb {slow fast}
set ::clock_tree_built 1
read_flow_sdc $::env(SDC_FILE)
set_false_path -setup -from [get_ports scan_en]

# Measured on global-route parasitics, where the tree's wires have their
# layers; each BUFx12 adds about 27 ps at SS.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $reports/5_balance_congestion.rpt
estimate_parasitics -global_routing

set balanced [balance_gated_branches *u_icg BUFx12_ASAP7_75t_$vt_primary 27.0 12.0]
set report [open $reports/5_balance.rpt w]
puts $report "gated branches delayed: [llength $balanced] ([join [lmap entry $balanced {format {%s %.0f ps %d} {*}$entry}] {, }])"
close $report

# The delays are written and the slice is routed in a new session: after
# they were added here, repair stopped on the parasitics (EST-0104) even with
# a new global route, and in a new session it did not.
write_db $design_dir/5_balance.odb
stage_done balance
