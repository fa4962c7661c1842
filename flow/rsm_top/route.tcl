# ============================================================================
# route.tcl: top global routing and setup repair
# ============================================================================

source [file join [file dirname [info script]] route_settings.tcl]

load_top $design_dir/5_cts.odb

# The tree scripts name each new net after its driver, and the SPEF that
# this stage writes then leaves such nets unannotated when it is read again
# (over a thousand pins not found in run r20): the nets are renamed apart
# first, as the finish does.
source [file join [file dirname [info script]] .. net_names.tcl]
puts "nets renamed apart from their drivers and ports: [rename_nets_apart]"

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Without -allow_congestion, global routing stops with an error on any
# overflow that remains, so detailed routing never starts on one.
global_route -congestion_report_file $reports/6_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
set report [open $reports/6_route.rpt w]
puts $report "port budgets from [read_top_sdc]"
puts $report [timing_line "global route"]
puts $report [format "slices against the top's registers: %+.1f ps" [slice_lag]]
flush $report

# ----------------------------------------------------------------------------
# Setup repair on global-route parasitics
# ----------------------------------------------------------------------------

# Hold repair on these parasitics re-routes each net that it touches, and
# made no progress in an hour on 952 endpoints (run r18). It runs in
# route_hold.tcl instead, in a session of its own that reads the parasitics
# written here as SPEF, where the same repair took under a minute (record
# of run r20). The files end in _slow.spef and _fast.spef.
#
# The clock edits of the repair stage come first here, where they cost no
# detailed route (route_settings.tcl), and slew and capacitance are repaired
# with the repair stage's margins: with none, 192 pins of run r27 stood over
# the slew limit once extracted (sign-off run s10, record of run r28). On
# global-route parasitics the resizer legalizes each buffer that it inserts,
# and the first one stopped the session in the detailed placer (signal 8 in
# pointOffMacro) until a placement check had set the placer up. An
# incremental session of the global router, as in the repair stage, stopped
# in setup repair (GRT-0228).
#
# The margins allow for the difference between the global route and the
# extracted detailed route. In run r29 setup at SS went from +4.3 ps on the
# global route to -20.5 ps extracted (a configuration decode path whose
# fanout net of eight grew from an estimated to a 133.8 ps stage), and 151
# pins at SS stood over the slew limit once extracted after a repair with
# 20% of slew margin on the global route, 150 of them the receive stage's
# inverters driving 140 to 174 um to the slices. Those long nets are cut at
# 100 um whatever their estimate, and setup is repaired to 20 ps.
check_placement
clock_repeaters $report
skew_delays $report
puts $report [timing_line "global route, clock repeaters and skew delays"]
repair_design -slew_margin 20 -cap_margin 15 -max_wire_length $::route_wire_length
block_net_buffers $report
repair_timing -setup -setup_margin $::route_setup_margin
estimate_parasitics -global_routing -spef_file $design_dir/6_grt_setup.spef
puts $report [timing_line "global route, setup repaired"]
close $report
write_db $design_dir/6_grt_setup.odb
