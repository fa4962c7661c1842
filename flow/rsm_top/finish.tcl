# ============================================================================
# finish.tcl: top fill, final database and extracted timing
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. net_names.tcl]

set design_dir $::env(DESIGN_DIR)
set reports    $::env(REPORTS_DIR)

read_kit {slow fast}
foreach {corner view} {slow ss fast ff} {
    read_liberty -corner $corner $::env(SERDES_VIEWS)/serdes_rx_$view.lib
    read_liberty -corner $corner $::env(SLICE_VIEWS)/rsm_slice_$view.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}
read_db $design_dir/6_skew.odb
set_flow_rc
set ::clock_tree_built 1
read_flow_sdc $::env(SDC_FILE)

# Shift-mode enable, no setup path at the functional period (see cts.tcl)
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them. Each Vt flavour needs its own, next to its implant,
# since repair also places RVT cells.
set fillers {}
foreach vt $vt_flavors {
    foreach name {FILLER FILLERxp5} { lappend fillers ${name}_ASAP7_75t_[string index $vt 0] }
}
filler_placement $fillers

# global_connect passes over instances marked dont-touch, such as the port
# buffers of placement, which left their supply pins on no net (run r27). The
# mark is lifted for the connection and set again.
set touched {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend touched $inst
    }
}
global_connect
foreach inst $touched { $inst setDoNotTouch 1 }
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    error "finish.tcl: [llength $loose] supply pins on no net: [lrange $loose 0 9]"
}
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
# Final database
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

# The port budgets count from the register nearest the mean clock arrival
# when the SDC is read, so it is read again on the extracted parasitics, as
# sign-off reads it (route_settings.tcl gives the reason).
read_flow_sdc $::env(SDC_FILE)
set_false_path -setup -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $reports/6_final.rpt w]
foreach corner {slow fast} {
    puts $report [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

set flavours {L 0 R 0 SL 0}
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $fillers || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
}
puts $report [format "top cells %d, area %.1f um2 (taps excluded): LVT %d, RVT %d, SLVT %d (%.1f%%)" \
    $cells $cell_area [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] \
    [expr {100.0 * [dict get $flavours SL] / $cells}]]
close $report

foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $reports/6_final_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $reports/6_final_hold_$corner.rpt
}
report_clock_skew -setup > $reports/6_final_skew.rpt
report_clock_latency > $reports/6_final_latency.rpt
puts [exec cat $reports/6_final.rpt]

stage_done finish
