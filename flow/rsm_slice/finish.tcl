# ============================================================================
# finish.tcl: slice fill, final checks, views and extracted timing
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. net_names.tcl]

set design_dir $::env(DESIGN_DIR)
set reports    $::env(REPORTS_DIR)

# Source database, 6_route.odb unless FINISH_SOURCE names another
set source_db [expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "6_route.odb"}]
load_stage $design_dir/$source_db {slow fast}
set ::clock_tree_built 1
read_flow_sdc $::env(SDC_FILE)

# Shift-mode enable, no setup path at the functional period (see cts.tcl)
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them. Each Vt flavour needs its own, next to its implant.
set fillers {}
foreach vt $vt_flavors {
    foreach name {FILLER FILLERxp5} { lappend fillers ${name}_ASAP7_75t_[string index $vt 0] }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Routed nets
# ----------------------------------------------------------------------------

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
    error "finish.tcl: [llength $unrouted] nets without wires, first [lrange $unrouted 0 9]"
}

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

puts "nets renamed apart from their drivers and ports: [rename_nets_apart]"

# ----------------------------------------------------------------------------
# Final database and views
# ----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $design_dir/6_final.odb
write_def     $design_dir/6_final.def
write_verilog -remove_cells $fillers $design_dir/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $design_dir/6_final.spef

# The kit has one set of extraction rules. The SPEF is read for each corner,
# since a single read leaves the fast corner's hold off.
foreach corner {slow fast} {
    read_spef -corner $corner $design_dir/6_final.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $reports/6_final.rpt w]
foreach corner {slow fast} {
    puts $report [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

lassign [slice_utilization_figures] cell_area tap_area free_area
puts $report [format "cell area %.1f um2 (taps %.1f), free area %.1f um2, utilization %.1f%%" \
    $cell_area $tap_area $free_area [expr {100 * $cell_area / $free_area}]]

set flavours {L 0 R 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $fillers} continue
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
    incr cells
}
puts $report [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] \
    [expr {100.0 * [dict get $flavours SL] / $cells}]]
close $report

foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $reports/6_final_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $reports/6_final_hold_$corner.rpt
}
foreach corner {slow fast} {
    report_clock_latency -scenes $corner > $reports/6_final_latency_$corner.rpt
    report_clock_skew -setup -scenes $corner > $reports/6_final_skew_$corner.rpt
}
report_design_area
puts [exec cat $reports/6_final.rpt]

stage_done finish
