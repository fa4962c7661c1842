# ============================================================================
# eco.tcl: top repair on extracted parasitics, with an incremental route
# ============================================================================

source [file join [file dirname [info script]] route_settings.tcl]

# Three sessions: extraction; threshold-voltage swaps, which finish the top
# where they leave no miss; and edits with a whole route where they do. The
# edits get a session of their own: after the swaps' incremental global
# route, a second one stopped in repair_design on a net whose global route
# reached only one of its two pins (RSZ-0074, run r30).
set block_step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : ""}]
if {$block_step ni {extract swap edit}} { error "eco.tcl: ECO_STEP is extract, swap or edit, not '$block_step'" }

# ----------------------------------------------------------------------------
# Extraction, in a session of its own
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so the
# swaps and edits below are made in later sessions on the routed database
# as written, with this session's SPEF.
if {$block_step eq "extract"} {
    load_top $design_dir/6_route.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $design_dir/6_eco_before.spef
    stage_done eco_extract
    exit
}

load_top [expr {$block_step eq "swap" ? "$design_dir/6_route.odb" : "$design_dir/6_eco_swapped.odb"}]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc flavour_twin {master} {
    if {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} { return ${stem}R }
    if {[regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} { return ${stem}L }
    return ""
}

proc cell_signature {inst} {
    set nets [lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    list [[$inst getMaster] getName] $nets
}

# Slew and capacitance misses at each corner, as the resizer counts them
proc electrical_line {label} {
    set line $label
    set ::electrical_misses 0
    foreach corner {slow fast} {
        report_check_types -max_slew -max_capacitance -violators -scenes $corner > $::reports/6_eco_electrical_$corner.rpt
        set file [open $::reports/6_eco_electrical_$corner.rpt]
        set count [regexp -all {VIOLATED} [read $file]]
        close $file
        incr ::electrical_misses $count
        append line [format "\n  %-6s slew or capacitance violations %d" $corner $count]
    }
    return $line
}

# ----------------------------------------------------------------------------
# Threshold-voltage swaps
# ----------------------------------------------------------------------------

# The swaps need no new wire: the L and R views of a cell differ only in
# their implant layers. They therefore come first on the extracted route,
# before any edit that costs a whole detailed route, and again on the new
# route after such edits.
set hold_target  3.0
set setup_margin 5.0
set time_scale [expr {1e-12 / [sta::time_ui_sta 1.0] }]
proc ps {value} { return [expr {$value * $::time_scale}] }

# Path ends go stale once a cell is swapped, so each pass first reads the
# endpoint and the cells of every failing path, and then works from pins.
proc pin_or_port {name is_port} {
    if {$is_port} { return [get_ports $name] }
    return [get_pins $name]
}

proc cell_signatures {} {
    set signatures {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set signatures [$inst getName] [cell_signature $inst]
    }
    return $signatures
}

proc threshold_swaps {report label} {
    # Setup: the resizer's own swaps, limited to threshold voltage. The
    # global router follows each swap, and crashes on it outside an
    # incremental session (as in the slice's repair stage).
    global_route -start_incremental
    repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_last_gasp -setup_margin 10
    global_route -end_incremental
    puts $report [timing_line "$label, setup swaps"]
    flush $report

    # Hold: the resizer repairs hold with buffers only, so hold is repaired
    # here by swapping LVT cells on each failing path at FF to RVT, nearest
    # the endpoint first, while the setup slack through the cell at SS stays
    # above the margin. A swap that leaves less is undone.
    set hold_swaps 0
    set hold_undone 0
    set tried {}
    for {set pass 1} {$pass <= 20} {incr pass} {
        set failing {}
        foreach end [find_timing_paths -path_delay min -corner fast -slack_max [sta::time_sta_ui [expr {$::hold_target * 1e-12}]] \
                         -group_path_count 2000 -endpoint_path_count 1] {
            set endpoint [get_property $end endpoint]
            set cells {}
            foreach point [lreverse [get_property $end points]] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set cell [get_full_name [get_cells -of_objects $pin]]
                if {$cell ni $cells} { lappend cells $cell }
            }
            lappend failing [list [get_full_name $endpoint] [get_property $endpoint is_port] $cells]
        }
        if {![llength $failing]} break
        set swapped 0
        foreach path $failing {
            lassign $path endpoint is_port cells
            set endpoint [pin_or_port $endpoint $is_port]
            foreach inst_name $cells {
                if {[ps [get_property $endpoint slack_min]] >= $::hold_target} break
                if {[dict exists $tried $inst_name]} continue
                dict set tried $inst_name 1
                set inst [sta::sta_to_db_inst [get_cells $inst_name]]
                set master [[$inst getMaster] getName]
                if {![string match *_L $master] || [[$inst getMaster] isSequential]} continue
                # A dont_touch cell keeps its master: OpenROAD 26Q2 stopped
                # on a port buffer's swap (ODB-0368).
                if {[$inst isDoNotTouch]} continue
                set outputs [lmap iterm [$inst getITerms] {
                    if {![$iterm isOutputSignal]} continue
                    get_pins "$inst_name/[[$iterm getMTerm] getName]"
                }]
                if {![llength $outputs]} continue
                replace_cell [get_cells $inst_name] [flavour_twin $master]
                if {[ps [get_property [lindex $outputs 0] slack_max]] < $::setup_margin} {
                    replace_cell [get_cells $inst_name] $master
                    incr hold_undone
                    continue
                }
                incr hold_swaps
                incr swapped
            }
        }
        puts $report [timing_line "$label, hold swaps, pass $pass ($swapped cells)"]
        flush $report
        if {!$swapped} break
    }
    puts $report [format "%s: hold swaps %d, undone for setup %d" $label $hold_swaps $hold_undone]
    flush $report
}

# The swaps made since SIGNATURES go into the routed database SOURCE as
# written, since extraction drops the router's patches from the database in
# memory; anything but a swap between the two views of a cell stops the
# stage.
proc write_swapped {source signatures output} {
    set block [ord::get_db_block]
    set swaps {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $signatures $name]} { error "eco.tcl: repair on the routed top added $name" }
        lassign [dict get $signatures $name] old old_nets
        lassign [cell_signature $inst] master nets
        if {$nets ne $old_nets} { error "eco.tcl: repair on the routed top rewired $name" }
        if {$old eq $master} continue
        if {[flavour_twin $old] ne $master} {
            error "eco.tcl: repair on the routed top changed $name from $old to $master"
        }
        lappend swaps $name $master
    }
    if {[llength [$block getInsts]] != [dict size $signatures]} { error "eco.tcl: repair on the routed top removed cells" }
    set routed [odb::dbDatabase_create]
    odb::read_db $routed $source
    set routed_block [[$routed getChip] getBlock]
    foreach {name master} $swaps {
        [$routed_block findInst $name] swapMaster [$routed findMaster $master]
    }
    odb::write_db $routed $output
    odb::dbDatabase_destroy $routed
    puts $::report [format "swaps written %d" [expr {[llength $swaps] / 2}]]
}

proc final_reports {} {
    puts $::report [timing_line "repaired"]
    puts $::report [electrical_line "repaired"]
    close $::report
    puts [exec cat $::reports/6_eco.rpt]
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $::reports/6_eco_hold_$corner.rpt
    }
    report_checks -corner slow -path_delay max -group_path_count 10 -digits 1 > $::reports/6_eco_setup_slow.rpt
}

# ----------------------------------------------------------------------------
# Edits on extracted parasitics
# ----------------------------------------------------------------------------

# Placement estimates come first, so that the nets that the edits make are
# timed with a wire; the SPEF then covers every routed net.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $design_dir/6_eco_before.spef
}
if {$block_step eq "swap"} {
    file delete -force $design_dir/6_eco.odb $design_dir/6_eco_swapped.odb $design_dir/6_eco_routed.odb
    set report [open $reports/6_eco.rpt w]
    puts $report "port budgets from [read_top_sdc]"
    puts $report [timing_line "extracted"]
    puts $report [electrical_line "extracted"]
    flush $report

    # Threshold-voltage swaps first, on the extracted route as it stands
    set routed_signatures [cell_signatures]
    threshold_swaps $report "extracted"
    puts $report [electrical_line "extracted, swapped"]
    flush $report

    # The edits run only where the swapped route still misses: setup or hold
    # below zero at either corner, or a slew or capacitance violation. An edit
    # costs a whole detailed route of the top (2 h 11 min in run r28), and the
    # route stage makes the same clock and block-net edits on the global route;
    # the skew delays would find pins below the first percentile on every run.
    set edit [expr {$::electrical_misses > 0}]
    foreach corner {slow fast} {
        if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} { set edit 1 }
    }
    # ECO_EDITS=none skips the edits whatever the extraction gives, so that a
    # routed top can be finished and judged as it stands when there is no time
    # for a whole route; the swaps above still stand. A top so made is an
    # attempt, and its run record says so.
    if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
        if {$::env(ECO_EDITS) ne "none"} { error "eco.tcl: ECO_EDITS is none or empty, not '$::env(ECO_EDITS)'" }
        if {$edit} { puts $report "swapped route misses, edits skipped (ECO_EDITS=none)" }
        set edit 0
    }
    puts $report [expr {$edit ? "swapped route misses: edits" : "no edit"}]
    flush $report

    # Without edits the swaps go into the routed database, and the extracted
    # parasitics stand for the finished top. With edits, the swapped routed
    # database goes to the edit session.
    if {!$edit} {
        write_swapped $design_dir/6_route.odb $routed_signatures $design_dir/6_eco.odb
        final_reports
        stage_done eco
        exit
    }
    write_swapped $design_dir/6_route.odb $routed_signatures $design_dir/6_eco_swapped.odb
    close $report
    stage_done eco_swap
    exit
}

# The edit session reads the swapped routed database and the same SPEF,
# since the swaps changed no wire.
set report [open $reports/6_eco.rpt a]
puts $report "port budgets from [read_top_sdc]"
puts $report [timing_line "swapped, read again for the edits"]
puts $report [electrical_line "swapped, read again for the edits"]
flush $report

# Place and master of every cell after the swaps, so that the edits below
# can tell their own cells
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set edit 1
set added {}
set changed {}
if {$edit} {
    global_route -start_incremental

    # Clock repeaters and skew delays (route_settings.tcl)
    clock_repeaters $report
    puts $report [timing_line "clock repeaters"]
    skew_delays $report
    puts $report [timing_line "skew delays"]
    flush $report

    # Signal nets. The margins allow for the difference between the estimate of
    # a new net and its extraction. Setup repair removes no buffer (the port
    # buffers stay), and hold is repaired to a margin for the flat run, where
    # hold inside a level came 4 to 6 ps worse than alone.
    repair_design -slew_margin 20 -cap_margin 15

    # Nets that a block drives (route_settings.tcl)
    block_net_buffers $report
    puts $report [timing_line "slew and capacitance repaired"]
    puts $report [electrical_line "slew and capacitance repaired"]
    flush $report
    repair_timing -setup -setup_margin 15 -skip_buffer_removal
    puts $report [timing_line "setup repaired"]
    flush $report
    repair_timing -hold -hold_margin 8 -skip_buffer_removal
    puts $report [timing_line "hold repaired"]
    flush $report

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
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    set added {}
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend added $inst
        } elseif {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            lappend changed $inst
        }
    }
    set removed [expr {[dict size $before] + [llength $added] - [llength [$block getInsts]]}]
    if {$removed} { error "eco.tcl: repair on the routed top removed $removed cells" }
    puts $report [format "cells added %d, changed or moved %d" [llength $added] [llength $changed]]
    puts $report [timing_line "legalized"]
    flush $report

    # New cells join the supplies; the port buffers keep their dont-touch mark.
    global_connect

    # ----------------------------------------------------------------------------
    # Route
    # ----------------------------------------------------------------------------

    global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt
}

# Every signal net loses its wires and keeps its guides, and the detailed
# router routes the whole top again on them, as the slice's repair stage
# does. Run r28 first took the wires off only the nets on a pin of an added,
# resized or moved cell: the router ran its first pass over the whole top
# all the same, and stopped 23 minutes in on a pin of an untouched register
# beside the new cells (DRT-1231, no access point).
set rerouted {}
foreach inst [concat $added $changed] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
    }
}
# With no cell added, resized or moved, the routed database stands as it
# is, and the route is skipped.
if {[dict size $rerouted]} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
puts $report [format "nets on edited cells %d, every signal net routed again" [dict size $rerouted]]
flush $report

if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "edits"} {
    close $report
    puts [exec cat $reports/6_eco.rpt]
    puts "eco.tcl: stopped before detailed routing (ECO_STOP=edits); no database written"
    exit
}

if {[dict size $rerouted]} {
    detailed_route \
        -output_drc $reports/6_eco_drc.rpt \
        -drc_report_iter_step 1 \
        -verbose 1
    if {![file exists $reports/6_eco_drc.rpt]} { error "eco.tcl: no marker report $reports/6_eco_drc.rpt" }
    set file [open $reports/6_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    puts $report "detailed route violations $violations"
    flush $report
    if {$violations} { error "eco.tcl: $violations routing violations after the route" }
} else {
    puts $report "no net to route again"
}
write_db $design_dir/6_eco_routed.odb

# ----------------------------------------------------------------------------
# Extraction of the new route
# ----------------------------------------------------------------------------

# The last repairs swap threshold voltage alone on the extracted new route:
# the L and R views differ only in their implant layers, so every wire
# stands as routed.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $design_dir/6_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $design_dir/6_eco.spef
}
puts $report "port budgets from [read_top_sdc]"
puts $report [timing_line "rerouted, extracted"]
puts $report [electrical_line "rerouted, extracted"]
flush $report

set signatures [cell_signatures]
threshold_swaps $report "rerouted"
write_swapped $design_dir/6_eco_routed.odb $signatures $design_dir/6_eco.odb
final_reports
file delete $design_dir/6_eco.spef $design_dir/6_eco_swapped.odb
stage_done eco
