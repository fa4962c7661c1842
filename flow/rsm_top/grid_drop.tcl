# ============================================================================
# grid_drop.tcl: bare-grid static drop of rsm_top from the bumps
# ============================================================================

# The grid is loaded with the macros' power alone, before any placement. The
# top's own logic and the slices' logic are left out.

# This solver reads a fakeregfile_64x64 supply pin as nearly open (a lane at
# 1 nW showed -8 mV on a one-lane test die), and the error spreads over the
# north band. The lanes' supply pins are therefore disconnected in this
# session and their 32 mW left out.

source [file join [file dirname [info script]] .. common.tcl]

set design_dir $::env(DESIGN_DIR)
set reports    $::env(REPORTS_DIR)
file mkdir $reports

load_stage $design_dir/3_pdn.odb typical

# ----------------------------------------------------------------------------
# Resistance
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, so the solver stops (PSM-0021)
# until they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Power in W: the receive macro and eight banks in each slice
set loads {serdes_rx 0.150 rsm_slice 0.080}
set total 0.0
set lanes 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_64x64"} {
        [$inst findITerm VDD] disconnect
        [$inst findITerm VSS] disconnect
        incr lanes
    }
    if {[dict exists $loads $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $loads $master]
        set total [expr {$total + [dict get $loads $master]}]
    }
}

# ----------------------------------------------------------------------------
# Drop per rail
# ----------------------------------------------------------------------------

set limit_pct 1.7
set report [open $reports/grid_drop.rpt w]
puts $report [format "%-8s %10.1f mW" "load" [expr {$total * 1000}]]
puts $report [format "%-8s %10d left out" "lanes" $lanes]
set failed {}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $design_dir/bumps_$net.vsrc \
        -voltage_file $reports/grid_drop_$net.csv
    set worst 0.0
    set terminals 0
    set file [open $reports/grid_drop_$net.csv]
    gets $file
    while {[gets $file line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        set worst [expr {max($worst, $drop)}]
        incr terminals
    }
    close $file
    if {$terminals == 0} {
        error "grid_drop: no terminal voltages for $net"
    }
    set pct [expr {100.0 * $worst / $supply}]
    puts $report [format "%-8s %10.2f mV %8.3f %%  limit %.1f %%" $net [expr {$worst * 1000}] $pct $limit_pct]
    if {$pct > $limit_pct} {
        lappend failed $net
    }
}
close $report
puts [exec cat $reports/grid_drop.rpt]
if {[llength $failed]} {
    error "grid_drop: worst drop over $limit_pct% on [join $failed {, }]"
}
