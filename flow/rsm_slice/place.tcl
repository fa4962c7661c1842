# ============================================================================
# place.tcl: slice global and detailed placement with repair
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan_stitch.tcl]

set design_dir $::env(DESIGN_DIR)
set reports    $::env(REPORTS_DIR)

load_stage $design_dir/3_pdn.odb {slow fast}
read_flow_sdc $::env(SDC_FILE)
set_dont_use $dont_use_cells

# Clocks stay ideal, with the SDC's uncertainty, until the tree is built.
# The banks' clock pins are left on the clock net until then.

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Flops become scan flops before placement, so that the placer sees their
# full width. The chains and the enable tree follow once the flops have a
# location.
set plain_area [lindex [slice_utilization_figures] 0]
set scan_flops [scan_swap]
set scan_growth [expr {[lindex [slice_utilization_figures] 0] - $plain_area}]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density 0.62

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_lengths [scan_stitch {scan_in[0] scan_in[1] scan_in[2]} {scan_out[0] scan_out[1] scan_out[2]}]
set scan_buffers [scan_enable_tree scan_en 16 \
    [lmap drive {4 8 12} { format BUFx%d_ASAP7_75t_%s $drive $vt_primary }]]

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set report [open $reports/4_place.rpt w]
foreach corner {slow fast} {
    puts $report [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}

lassign [slice_utilization_figures] cell_area tap_area free_area
set flops 0
set bank_inputs 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match DFFHQN* [$master getName]]} { incr flops }
    if {[$master isBlock]} {
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} { incr bank_inputs }
        }
    }
}
set later [slice_growth_area [expr {$cell_area - $tap_area}] $flops $bank_inputs]
puts $report [format "scan flops %d, growth %.1f um2, chains %s, enable buffers %s" \
    $scan_flops $scan_growth [join $scan_lengths " "] [join $scan_buffers " "]]
puts $report [format "cell area %.1f um2 (taps %.1f), free area %.1f um2" $cell_area $tap_area $free_area]
puts $report [format "utilization %.1f%%, projected to the routed slice %.1f%%" \
    [expr {100 * $cell_area / $free_area}] [expr {100 * ($cell_area + $later) / $free_area}]]
close $report

report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/4_place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold.rpt
report_design_area
puts [exec cat $reports/4_place.rpt]

write_db $design_dir/4_place.odb
stage_done place

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Cells and banks only: the rails and straps would cover them.
set hidden {}
foreach layer {V0 M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden $reports/4_place.png
