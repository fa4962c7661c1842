# ============================================================================
# eco.tcl: slice repair on extracted parasitics, incremental route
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

proc timing_line {label} {
    set line $label
    foreach corner {slow fast} {
        append line [format "  %s setup %7.1f ps TNS %9.1f ps hold %7.1f ps TNS %8.1f ps" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    return $line
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $design_dir/6_eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $design_dir/6_eco_before.spef
}
set report [open $reports/6_eco.rpt w]
puts $report [timing_line "extracted"]
flush $report

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Cells, places and masters before the edits, so that the nets whose pins
# change can be rerouted
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# Input ports that meet logic without a buffer. Repair took the port buffer
# off out_ready and scan_in[1], whose loads sit beside the pins.
set port_buffers 0
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt_primary]
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] eq "core_clk"} continue
    set net [$port getNet]
    set loads [$net getITerms]
    set bare 0
    foreach iterm $loads {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$port_buffers]
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block port_buffer_$port_buffers]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    incr port_buffers
}

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

# Nets of new, moved or resized cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] $master]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $report [format "port buffers %d, nets rerouted %d" $port_buffers [dict size $touched]]
flush $report

global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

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
close $report
puts [exec cat $reports/6_eco.rpt]

write_db $design_dir/6_eco.odb
file delete $design_dir/6_eco_before.spef
stage_done eco

if {$violations} { error "eco.tcl: $violations routing violations" }
