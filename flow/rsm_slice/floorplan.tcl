# ============================================================================
# floorplan.tcl: slice outline, bank stacks, rows and pins
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set design_dir $::env(DESIGN_DIR)
set reports    $::env(REPORTS_DIR)
file mkdir $reports

read_kit slow
read_verilog $design_dir/1_synth.v
link_design rsm_slice

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc snap {value pitch} { expr {ceil($value / $pitch - 1e-9) * $pitch} }

# ----------------------------------------------------------------------------
# Cell area from the netlist
# ----------------------------------------------------------------------------

# Area, flops and bank input pins of the whole slice, and of the logic beside
# each bank: its request registers and its 128 bits of each line buffer.
proc bank_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^u_bank\.g_bank\[(\d+)\]\.} $name -> index]} { return $index }
    if {[regexp {^u_readout\.g_buffer\[\d+\]\.buffer_q\[(\d+)\]} $name -> bit]} {
        return [expr {$bit / 128}]
    }
    return -1
}

set banks {}
set totals [dict create -1 {0.0 0 0}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set bank   [bank_of [$inst getName]]
    if {![dict exists $totals $bank]} { dict set totals $bank {0.0 0 0} }
    lassign [dict get $totals $bank] area flops inputs
    if {[$master isBlock]} {
        lappend banks [list $bank $inst]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} { incr inputs }
        }
    } else {
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {[string match DFFHQN* [$master getName]]} { incr flops }
    }
    dict set totals $bank [list $area $flops $inputs]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8} { error "floorplan.tcl: expected 8 banks, found [llength $banks]" }

proc final_area {bank_list} {
    set sum {0.0 0 0}
    foreach bank $bank_list {
        lassign [dict get $::totals $bank] area flops inputs
        set sum [list [expr {[lindex $sum 0] + $area}] \
                      [expr {[lindex $sum 1] + $flops}] [expr {[lindex $sum 2] + $inputs}]]
    }
    lassign $sum area flops inputs
    return [list $area [expr {$area + [slice_growth_area $area $flops $inputs]}]]
}

lassign [final_area [dict keys $totals]] cell_area final_area
lassign [final_area {0 1}] - outer_west
lassign [final_area {6 7}] - outer_east
set outer_final [expr {max($outer_west, $outer_east)}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set site_width  0.054
set row_height  0.27
set bank_master [[lindex $banks 0 1] getMaster]
set bank_width  [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set halo        $slice_bank_halo

# Banks start on an M4 track (0.048 um), so their pins line up with it. The
# upper bank stands two tracks above the lower one: abutted, its lowest M4
# pin touched the lower bank's obstruction, which no router can mend. The die
# is one row taller than the stacks, and rows keep that row clear.
set top_bank_y [snap [expr {$bank_height + 2 * 0.048}] 0.048]
set die_height [snap [expr {$top_bank_y + $bank_height + $row_height}] $row_height]
set row_span   [expr {$die_height - 2 * $row_height}]

# Rows needed at the target utilization. End caps at both ends of every row
# segment and taps at a 25 um distance take about 1.1% of the rows.
set tap_share   0.011
set rows_needed [expr {$final_area  / ($slice_utilization - $tap_share)}]
set outer_rows  [expr {$outer_final / ($slice_utilization - $tap_share)}]
set outer_width [snap [expr {$outer_rows / $row_span + 2 * $halo}] $site_width]
set centre_rows [expr {$rows_needed - 2 * ($outer_width - 2 * $halo) * $row_span}]
set centre_width [snap [expr {$centre_rows / $row_span + 2 * $halo}] $site_width]

# West to east: A, channel, B, centre column, C, channel, D
set stack_x {}
set x 0.0
foreach gap [list $outer_width $centre_width $outer_width 0] {
    lappend stack_x $x
    set x [snap [expr {$x + $bank_width + $gap}] $site_width]
}
set die_width [snap [expr {[lindex $stack_x 3] + $bank_width}] $site_width]
set centre_x0 [expr {[lindex $stack_x 1] + $bank_width}]
set centre_x1 [lindex $stack_x 2]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Bank stacks
# ----------------------------------------------------------------------------

# Stacks A to D hold banks 0-1, 2-3, 4-5 and 6-7, even banks below. A and B
# are mirrored so that A faces its channel and B the centre column.
foreach entry $banks {
    lassign $entry index inst
    set stack [expr {$index / 2}]
    set y     [expr {$index % 2 ? $top_bank_y : 0}]
    $inst setOrient [lindex $slice_stack_orients $stack]
    $inst setLocation [expr {round([lindex $stack_x $stack] * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins sit in bus order on M5 tracks along the centre column, inputs and
# slot flags on the south edge and the output beats on the north edge. The
# clock takes the middle of the south edge.
proc port_list {patterns} {
    set names {}
    foreach pattern $patterns {
        set bus {}
        foreach bterm [$::block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name]} {
                regexp {\[(\d+)\]$} $name -> bit
                if {![info exists bit]} { set bit 0 }
                lappend bus [list $bit $name]
                unset bit
            }
        }
        if {![llength $bus]} { error "floorplan.tcl: no port matches $pattern" }
        foreach entry [lsort -integer -index 0 $bus] { lappend names [lindex $entry 1] }
    }
    return $names
}

set south [port_list {rst_n scan_en scan_in* scan_out* cfg_enable* st_slot_free* \
                      in_valid in_sop in_par* in_data*}]
set south [linsert $south [expr {[llength $south] / 2}] core_clk]
set north [port_list {out_valid out_ready out_sop out_eop out_bytes* out_context* out_data*}]

set pin_layer  [lindex $pin_layers 0]
set track      0.048
set pin_length 0.192
set first_track [expr {int(ceil(($centre_x0 + $halo - 0.012) / $track))}]
set last_track  [expr {int(floor(($centre_x1 - $halo - 0.012) / $track))}]

# Tracks beside the grid's M5 strap pairs are left free. The straps end
# 0.055 um inside the die edge, so a pin under one has no way out on M5, and
# such pins kept the detailed router at 50 violations. A pair of 0.12 um
# straps 0.072 um apart covers 0.06 um before to 0.252 um after the offset
# of each pitch, and a pin keeps 0.072 um from it.
set strap_pitch  $slice_strap_pitch
set strap_start  [expr {$slice_strap_offset - 0.06}]
set strap_end    [expr {$slice_strap_offset + 0.252}]
set strap_margin 0.072
set free_tracks {}
for {set index $first_track} {$index <= $last_track} {incr index} {
    set x [expr {0.012 + $track * $index}]
    set phase [expr {fmod($x, $strap_pitch)}]
    if {$phase > $strap_start - $strap_margin - 0.012 && $phase < $strap_end + $strap_margin + 0.012} continue
    lappend free_tracks $index
}

foreach {edge names y} [list south $south [expr {$pin_length / 2}] \
                             north $north [expr {$die_height - $pin_length / 2}]] {
    set count [llength $names]
    if {[llength $free_tracks] < 2 * $count} {
        error "floorplan.tcl: $edge edge has no room for $count pins"
    }
    set index 0
    foreach name $names {
        set slot [expr {round(($index + 0.5) * [llength $free_tracks] / double($count) - 0.5)}]
        set x [expr {0.012 + $track * [lindex $free_tracks $slot]}]
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
            -pin_size [list 0.024 $pin_length] -placed_status
        incr index
    }
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "floorplan.tcl: ports without a pin: $unplaced" }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

lassign [slice_utilization_figures] placed_area tap_area free_area
set predicted [expr {($final_area + $tap_area) / $free_area}]
if {abs($predicted - $slice_utilization) > $slice_util_margin} {
    error "floorplan.tcl: predicted utilization [format %.3f $predicted] is off the target"
}

set report [open $reports/2_floorplan.rpt w]
lassign [dict get $totals -1] - flops
foreach bank {0 1 2 3 4 5 6 7} { incr flops [lindex [dict get $totals $bank] 1] }
foreach {label value unit} [list \
    "synthesized cell area"      $cell_area    um2 \
    "flip-flops"                 $flops        {} \
    "estimated final cell area"  $final_area   um2 \
    "outer stack, final area"    $outer_final  um2 \
    "rows needed"                $rows_needed  um2 \
    "outer channel width"        $outer_width  um \
    "centre column width"        $centre_width um \
    "die width"                  $die_width    um \
    "die height"                 $die_height   um \
    "tap and end cap area"       $tap_area     um2 \
    "free area"                  $free_area    um2 \
    "predicted utilization"      [expr {100 * $predicted}] %] {
    set line [format "%-28s %10.2f %s" $label $value $unit]
    puts $line
    puts $report $line
}
close $report

write_db $design_dir/2_floorplan.odb
stage_done floorplan
