# ============================================================================
# eco.tcl: top repair on extracted parasitics by threshold-voltage swaps
# ============================================================================

source [file join [file dirname [info script]] route_settings.tcl]

load_top $design_dir/6_route.odb

set block [ord::get_db_block]

# The slice's repair stage routes its whole die again on the old guides.
# The top's detailed route takes hours (record of run r20), so its repair
# makes no change that needs a wire: each edit swaps a cell between its LVT
# and RVT views, which differ only in their implant layers, and every wire
# stands as routed. LVT is faster, so setup takes LVT and hold takes RVT.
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

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, read for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $design_dir/6_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $design_dir/6_eco.spef
}

set report [open $reports/6_eco.rpt w]
puts $report "port budgets from [read_top_sdc]"
puts $report [timing_line "extracted"]
flush $report

set signatures {}
foreach inst [$block getInsts] {
    dict set signatures [$inst getName] [cell_signature $inst]
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# The resizer's own swaps, limited to threshold voltage. The global router
# follows each swap, and crashes on it outside an incremental session (as in
# the slice's repair stage).
global_route -start_incremental
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_last_gasp -setup_margin 5
global_route -end_incremental
puts $report [timing_line "setup swaps"]
flush $report

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# The resizer repairs hold with buffers only, so hold is repaired here by
# swapping LVT cells on each failing path at FF to RVT, nearest the endpoint
# first, while the setup slack through the cell at SS stays above the
# margin. A swap that leaves less is undone.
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

set hold_swaps 0
set hold_undone 0
set tried {}
for {set pass 1} {$pass <= 20} {incr pass} {
    set failing {}
    foreach end [find_timing_paths -path_delay min -corner fast -slack_max [sta::time_sta_ui [expr {$hold_target * 1e-12}]] \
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
            if {[ps [get_property $endpoint slack_min]] >= $hold_target} break
            if {[dict exists $tried $inst_name]} continue
            dict set tried $inst_name 1
            set inst [sta::sta_to_db_inst [get_cells $inst_name]]
            set master [[$inst getMaster] getName]
            if {![string match *_L $master] || [[$inst getMaster] isSequential]} continue
            set outputs [lmap iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                get_pins "$inst_name/[[$iterm getMTerm] getName]"
            }]
            if {![llength $outputs]} continue
            replace_cell [get_cells $inst_name] [flavour_twin $master]
            if {[ps [get_property [lindex $outputs 0] slack_max]] < $setup_margin} {
                replace_cell [get_cells $inst_name] $master
                incr hold_undone
                continue
            }
            incr hold_swaps
            incr swapped
        }
    }
    puts $report [timing_line "hold swaps, pass $pass ($swapped cells)"]
    flush $report
    if {!$swapped} break
}
puts $report [format "hold swaps %d, undone for setup %d" $hold_swaps $hold_undone]

# ----------------------------------------------------------------------------
# Routed database with the swaps
# ----------------------------------------------------------------------------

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

# Extraction dropped the router's patches from the database in memory, so
# the swaps go into the routed database as written.
set routed [odb::dbDatabase_create]
odb::read_db $routed $design_dir/6_route.odb
set routed_block [[$routed getChip] getBlock]
foreach {name master} $swaps {
    [$routed_block findInst $name] swapMaster [$routed findMaster $master]
}
odb::write_db $routed $design_dir/6_eco.odb
odb::dbDatabase_destroy $routed

puts $report [format "swaps written %d" [expr {[llength $swaps] / 2}]]
puts $report [timing_line "repaired"]
close $report
puts [exec cat $reports/6_eco.rpt]

foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $reports/6_eco_hold_$corner.rpt
}
report_checks -corner slow -path_delay max -group_path_count 10 -digits 1 > $reports/6_eco_setup_slow.rpt
file delete $design_dir/6_eco.spef
stage_done eco
