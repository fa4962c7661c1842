# ============================================================================
# route_probe.tcl: top global route of a placed database
# ============================================================================

# Judges a floorplan or placement at global route before the tree is built.
# Congestion is allowed, so the run always ends with the overflow and where
# it lies.

source [file join [file dirname [info script]] .. common.tcl]

set design_dir $::env(DESIGN_DIR)
set reports    $::env(REPORTS_DIR)

read_kit {slow}
read_liberty $::env(SERDES_VIEWS)/serdes_rx_ss.lib
read_liberty $::env(SLICE_VIEWS)/rsm_slice_ss.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $design_dir/4_place.odb
set_flow_rc
set_routing_layers -signal M2-M7 -clock M4-M7

# Global route. The router writes its congestion report only when some
# overflow is left, so an old report is removed first.
file delete $reports/probe_congestion.rpt
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $reports/probe_congestion.rpt -verbose

# Overflow by 40 um tile
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tiles {}
set markers 0
set lines {}
if {[file exists $reports/probe_congestion.rpt]} {
    set file [open $reports/probe_congestion.rpt]
    set lines [split [read $file] \n]
    close $file
}
foreach line $lines {
    if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} continue
    set tile [format "x %3d-%3d y %3d-%3d" [expr {int($x1 / 40) * 40}] [expr {int($x1 / 40) * 40 + 40}] \
        [expr {int($y1 / 40) * 40}] [expr {int($y1 / 40) * 40 + 40}]]
    dict incr tiles $tile
    incr markers
}
if {[llength $lines] && !$markers} { error "route_probe.tcl: no marker read from the congestion report" }

set report [open $reports/probe.rpt w]
puts $report "congested gcells $markers"
foreach {tile count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $tiles] 0 19] {
    puts $report [format "  %-24s %6d" $tile $count]
}
close $report
puts [exec cat $reports/probe.rpt]
