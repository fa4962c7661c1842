# ============================================================================
# eco.tcl: slice repair on extracted parasitics and reroute
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set design_dir $::env(DESIGN_DIR)
set reports    $::env(REPORTS_DIR)

load_stage $design_dir/6_route.odb {slow fast}
set ::clock_tree_built 1
read_flow_sdc $::env(SDC_FILE)

# Shift-mode enable, no setup path at the functional period (see cts.tcl)
set_false_path -setup -from [get_ports scan_en]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc timing_line {label} {
    set line $label
    foreach corner {slow fast} {
        append line [format "  %s setup %7.1f ps TNS %9.1f ps hold %7.1f ps TNS %8.1f ps" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    return $line
}

proc slew_line {label} {
    set line $label
    foreach corner {slow fast} {
        report_check_types -max_slew -violators -scenes $corner > $::reports/6_eco_slew_$corner.rpt
        set file [open $::reports/6_eco_slew_$corner.rpt]
        append line [format "  %s slew violations %d" $corner [regexp -all {VIOLATED} [read $file]]]
        close $file
    }
    return $line
}

proc read_extraction {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X

# Placement estimates come first so that repair estimates the nets it edits,
# which the SPEF read afterwards does not cover. Without them, new nets were
# timed with no wire at all (EST-0027).
estimate_parasitics -placement
read_extraction $design_dir/6_eco_before.spef

set report [open $reports/6_eco.rpt w]
puts $report [timing_line "extracted"]
puts $report [slew_line   "extracted"]
flush $report

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# Input ports whose net reaches anything but a buffer get one, placed inside
# the core beside the pin. The buffer and its net must not share a name: the
# SPEF reader then takes the buffer's pins for nodes of the net, and leaves
# the net unannotated.
set core [$block getCoreArea]
set inset [expr {$dbu}]
set port_buffers {}
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] eq "core_clk"} continue
    set bare 0
    foreach iterm [[$port getNet] getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue

    set box [$port getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max([$box yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
    insert_buffer -buffer_cell [lindex $buffer_cell 0] -net [$port getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_buffer -net_name port_buffered
    lappend port_buffers [$port getName]
}

# Setup repair removes no buffer: at routing it took the port buffers off
# out_ready and scan_in[1]. The margins allow for the new route, and wires
# are cut at 100 um: a scan flop's 110 um net to an output buffer and a
# 146 um net to an out_data port ended at 333 and 326 ps of slew at SS
# after the new route (release run r32), where setup allows only swaps.
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 100
repair_timing -setup -setup_margin 10 -skip_buffer_removal
repair_timing -hold -hold_margin 15

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Cells that kept their place and master are locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set added 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        incr changed
    }
}
puts $report [format "port buffers %d (%s), cells added %d, cells changed or moved %d" \
    [llength $port_buffers] [join $port_buffers {, }] $added $changed]
puts $report [timing_line "repaired"]
puts $report [slew_line   "repaired"]
flush $report

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

# Every signal wire goes, and the guides stay. The router assigns tracks to
# every guide whether or not its net has wires: with the untouched wires kept,
# it laid a second route over them (1.8 million violations), and with their
# guides removed as well it stopped on a pin without access (DRT-1231).
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc $reports/6_eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

set file [open $reports/6_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts $report "detailed route violations $violations"
flush $report

# Written ahead of extraction, which drops the router's patches
write_db $design_dir/6_eco.odb

# ----------------------------------------------------------------------------
# Setup on the new wires
# ----------------------------------------------------------------------------

read_extraction $design_dir/6_eco_after.spef
puts $report [timing_line "rerouted"]
puts $report [slew_line   "rerouted"]
flush $report

# Placement estimates fell a third short of the routed capacitance on some
# new nets, so setup is repaired again on the extracted wires, by Vt swaps
# alone. The L and R views differ only in their implant layers, so the wires
# stand as routed.
proc cell_signature {inst} {
    set nets [lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    list [[$inst getMaster] getName] $nets
}

set signatures {}
foreach inst [$block getInsts] {
    dict set signatures [$inst getName] [cell_signature $inst]
}

# The global router follows each swap, and crashes on it outside an
# incremental session.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_last_gasp -setup_margin 5
global_route -end_incremental

set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $signatures $name]} { error "eco.tcl: setup repair on the routed slice added $name" }
    lassign [dict get $signatures $name] old old_nets
    lassign [cell_signature $inst] master nets
    if {$nets ne $old_nets} { error "eco.tcl: setup repair on the routed slice rewired $name" }
    if {$old eq $master} continue
    if {[regsub {_[LR]$} $old {}] ne [regsub {_[LR]$} $master {}]} {
        error "eco.tcl: setup repair on the routed slice resized $name from $old to $master"
    }
    lappend swaps $name $master
}

# The session's wires have lost their patches, so the swaps go into the
# database as written.
if {[llength $swaps]} {
    set routed [odb::dbDatabase_create]
    odb::read_db $routed $design_dir/6_eco.odb
    set routed_block [[$routed getChip] getBlock]
    foreach {name master} $swaps {
        [$routed_block findInst $name] swapMaster [$routed findMaster $master]
    }
    odb::write_db $routed $design_dir/6_eco.odb
    odb::dbDatabase_destroy $routed
}
puts $report [format "Vt swaps %d" [expr {[llength $swaps] / 2}]]
puts $report [timing_line "swapped"]
puts $report [slew_line   "swapped"]
close $report
puts [exec cat $reports/6_eco.rpt]

file delete $design_dir/6_eco_before.spef $design_dir/6_eco_after.spef
stage_done eco

if {$violations} { error "eco.tcl: $violations routing violations" }
