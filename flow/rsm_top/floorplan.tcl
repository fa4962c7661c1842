# ============================================================================
# floorplan.tcl: rsm_top die, macros, rows, pins and keep-outs
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set design_dir $::env(DESIGN_DIR)
set reports    $::env(REPORTS_DIR)
file mkdir $reports

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_kit slow
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $::env(SERDES_VIEWS)/serdes_rx.lef
read_lef $::env(SLICE_VIEWS)/rsm_slice.lef
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $::env(SERDES_VIEWS)/serdes_rx_ss.lib
read_liberty $::env(SLICE_VIEWS)/rsm_slice_ss.lib
read_verilog $design_dir/1_synth.v
link_design rsm_top

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double($::dbu)}] }
proc to_dbu {value} { return [expr {round($value * $::dbu)}] }

# Snap a length in um to a multiple of a grid in um, rounding up.
proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-6) * $grid}] }

set site_w 0.054
set row_h  0.270

# ----------------------------------------------------------------------------
# Instances by master
# ----------------------------------------------------------------------------

set slices {}
set lanes  {}
set serdes {}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -- [$master getName] {
        rsm_slice         { lappend slices $inst }
        fakeregfile_64x64 { lappend lanes $inst }
        serdes_rx         { lappend serdes $inst }
        default {
            if {![$master isBlock]} {
                set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
                incr cell_count
            }
        }
    }
}
proc by_name {insts} {
    set named {}
    foreach inst $insts { dict set named [$inst getName] $inst }
    return [lmap name [lsort -dictionary [dict keys $named]] {dict get $named $name}]
}
set slices [by_name $slices]
set lanes  [by_name $lanes]
if {[llength $slices] != 4 || [llength $lanes] != 8 || [llength $serdes] != 1} {
    error "floorplan: expected 4 rsm_slice, 8 fakeregfile_64x64 and 1 serdes_rx, found\
           [llength $slices], [llength $lanes] and [llength $serdes]"
}
foreach inst $slices name {u_slice0 u_slice1 u_slice2 u_slice3} {
    if {![string match "*$name" [$inst getName]]} {
        error "floorplan: slice [$inst getName] does not match $name"
    }
}
if {![string match "*u_serdes_rx" [$serdes getName]]} {
    error "floorplan: receive macro is [$serdes getName], expected u_serdes_rx"
}

set slice_master  [[lindex $slices 0] getMaster]
set slice_w       [um [$slice_master getWidth]]
set slice_h       [um [$slice_master getHeight]]
set serdes_master [$serdes getMaster]
set serdes_w      [um [$serdes_master getWidth]]
set serdes_h      [um [$serdes_master getHeight]]
set lane_master   [[lindex $lanes 0] getMaster]
set lane_w        [um [$lane_master getWidth]]
set lane_h        [um [$lane_master getHeight]]

# ----------------------------------------------------------------------------
# Die size
# ----------------------------------------------------------------------------

set channel     10.0
set edge        5.0
set halo        10.0
set strip       15.0
set lane_gap    10.0
set pair_gap    16.0

# Macro origins on grids that keep their pins on the routing tracks: 0.192 um
# for the receive macro (its own pin grid), and for the slices and lanes
# 0.432 um in x (M5 tracks and sites) and 2.16 um in y (M4 tracks and rows).
set serdes_grid 0.192
set track_x     0.432
set track_y     2.16

set die_w [expr {2 * [snap_up $edge $track_x] + 3 * [snap_up [expr {$slice_w + $channel}] $track_x] + [snap_up $slice_w $site_w]}]

set south_h [snap_up [expr {$serdes_h + $halo + $strip}] $row_h]

# The north band holds the FIFO lanes with egress registers above them, and
# must also give the top's own cells room at 40% across both bands. It is
# then made tall enough for a 2:1 outline: a band of 39 um overflowed global
# routing around the lanes by 39,566 (run r08).
set lane_room   [expr {$lane_h + 11.0}]
set area_room   [expr {$cell_area / 0.40 / $die_w - $south_h}]
set aspect_room [expr {$die_w / 2.0 - $south_h - $slice_h}]
set north_h [snap_up [expr {max($lane_room, $area_room, $aspect_room)}] $row_h]

set die_h [expr {$south_h + $slice_h + $north_h}]
set die_h [snap_up $die_h $row_h]

# Rows stop 1.08 um (four rows, twenty sites) inside the die, so that the
# outer rails and their vias lie whole inside it.
set margin 1.08
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]] \
    -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Receive macro at the south edge's centre
set serdes_x [expr {round(($die_w - $serdes_w) / 2.0 / $serdes_grid) * $serdes_grid}]
$serdes setOrient R0
$serdes setLocation [to_dbu $serdes_x] 0
$serdes setPlacementStatus FIRM

# Slices west to east, one row above the south band
set slice_y $south_h
set slice_step [snap_up [expr {$slice_w + $channel}] $track_x]
set slice_x0   [snap_up $edge $track_x]
set slice_x {}
foreach inst $slices k {0 1 2 3} {
    set x [expr {$slice_x0 + $k * $slice_step}]
    lappend slice_x $x
    $inst setOrient R0
    $inst setLocation [to_dbu $x] [to_dbu $slice_y]
    $inst setPlacementStatus FIRM
}

# FIFO lanes as four facing pairs at the centre of the north band, half way
# up it, so that the gearboxes fit below them and the egress registers
# above. The left lane of a pair is mirrored so that both lanes' pins face
# the channel between them.
set pair_w  [expr {2 * $lane_w + $lane_gap}]
set lanes_w [expr {4 * $pair_w + 3 * $pair_gap}]
set lanes_x [expr {round(($die_w - $lanes_w) / 2.0 / $track_x) * $track_x}]
set lane_y  [snap_up [expr {$slice_y + $slice_h + ($north_h - $lane_h) / 2.0}] $track_y]
foreach {left right} $lanes pair {0 1 2 3} {
    set x [snap_up [expr {$lanes_x + $pair * ($pair_w + $pair_gap)}] $track_x]
    $left setOrient MY
    $left setLocation [to_dbu $x] [to_dbu $lane_y]
    set x2 [snap_up [expr {$x + $lane_w + $lane_gap}] $track_x]
    $right setOrient R0
    $right setLocation [to_dbu $x2] [to_dbu $lane_y]
}
foreach inst [concat $slices $lanes [list $serdes]] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows, halo and taps
# ----------------------------------------------------------------------------

cut_rows -halo_width_x 1.0 -halo_width_y 1.0

# Keep-out around the receive macro on its three inner sides. Rows inside it
# are removed so that no tap lands there, and a hard placement blockage keeps
# repair buffers out.
set halo_box [list [expr {$serdes_x - $halo}] 0 [expr {$serdes_x + $serdes_w + $halo}] [expr {$serdes_h + $halo}]]
lassign $halo_box hx1 hy1 hx2 hy2
foreach row [$block getRows] {
    set box [$row getBBox]
    set rx1 [um [$box xMin]]
    set ry1 [um [$box yMin]]
    set rx2 [um [$box xMax]]
    set ry2 [um [$box yMax]]
    if {$ry2 <= $hy1 || $ry1 >= $hy2 || $rx2 <= $hx1 || $rx1 >= $hx2} continue
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$rx1 < $hx1} {
        set sites [expr {int(floor(($hx1 - $rx1) / $site_w + 1e-6))}]
        odb::dbRow_create $block ${name}_west $site [to_dbu $rx1] [to_dbu $ry1] $orient HORIZONTAL $sites $spacing
    }
    if {$rx2 > $hx2} {
        set start [expr {$rx1 + ceil(($hx2 - $rx1) / $site_w - 1e-6) * $site_w}]
        set sites [expr {int(floor(($rx2 - $start) / $site_w + 1e-6))}]
        odb::dbRow_create $block ${name}_east $site [to_dbu $start] [to_dbu $ry1] $orient HORIZONTAL $sites $spacing
    }
}
odb::dbBlockage_create $block {*}[lmap v $halo_box {to_dbu $v}]

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ----------------------------------------------------------------------------
# Routing keep-outs
# ----------------------------------------------------------------------------

# The top reaches over a slice on M7 alone. Its abstract obstructs only the
# shapes it has, so M1 to M6 are blocked here over the whole slice, less a
# margin at the pin edges for pin access.
set pin_depth 0.0
foreach mterm [$slice_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set pin_depth [expr {max($pin_depth, [um [$box yMax]] < $slice_h / 2 ? [um [$box yMax]] : $slice_h - [um [$box yMin]])}]
        }
    }
}
set inset [expr {$pin_depth + 0.2}]
set tech [$db getTech]
foreach inst $slices x $slice_x {
    foreach layer {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [to_dbu $x] [to_dbu [expr {$slice_y + $inset}]] \
            [to_dbu [expr {$x + $slice_w}]] [to_dbu [expr {$slice_y + $slice_h - $inset}]]
    }
}

# The receive macro must carry no top signal on M1 to M7. Its abstract has to
# obstruct all of them, since a top blockage on M7 would also stop the supply
# vias onto its stripes.
set obstructed {}
foreach box [$serdes_master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $obstructed} {
        error "floorplan: serdes_rx abstract has no obstruction on $layer"
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set egress_pins {}
foreach name {eg_data eg_bytes eg_sop eg_eop eg_valid eg_slice eg_context eg_ready} {
    foreach bterm [$block getBTerms] {
        if {[regexp "^${name}(\\\[\\d+\\\])?\$" [string map {\\ ""} [$bterm getName]]]} { lappend egress_pins $bterm }
    }
}
set egress_pins [lsort -command [list apply {{a b} {
    set order {eg_data eg_bytes eg_sop eg_eop eg_valid eg_slice eg_context eg_ready}
    regexp {^(\w+?)(?:\[(\d+)\])?$} [string map {\\ ""} [$a getName]] -> name_a bit_a
    regexp {^(\w+?)(?:\[(\d+)\])?$} [string map {\\ ""} [$b getName]] -> name_b bit_b
    set rank [expr {[lsearch $order $name_a] - [lsearch $order $name_b]}]
    if {$rank != 0} { return $rank }
    return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}}] $egress_pins]
set egress_names [lmap bterm $egress_pins {$bterm getName}]

# eg_ready selects load or hold at every egress output register, so it
# enters in the middle of the data pins. At the east end its tree crossed the
# whole 260 um row and missed setup by 160 ps at global route (run r17).
set egress_names [lsearch -all -inline -not -exact $egress_names eg_ready]
set middle [lsearch -exact [lmap name $egress_names { string map {\\ ""} $name }] {eg_data[256]}]
if {$middle < 0} { error "floorplan: no port eg_data\[256\]" }
set egress_names [linsert $egress_names $middle eg_ready]

set west_names {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(core_clk|rst_n|scan_en|scan_in|scan_out)} [$bterm getName]]} {
        lappend west_names [$bterm getName]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $egress_names && [$bterm getName] ni $west_names} {
        error "floorplan: port [$bterm getName] is neither an egress nor a clock, reset or scan port"
    }
}

# Egress pins in bit order above the lanes at twice the minimum pitch, the
# clock, reset and scan pins in the south band's part of the west edge.
set pins_w [expr {[llength $egress_names] * 0.480 + 2.0}]
set pins_x [expr {($die_w - $pins_w) / 2.0}]
set_io_pin_constraint -pin_names $egress_names -region top:$pins_x-[expr {$pins_x + $pins_w}] -group -order
set_io_pin_constraint -pin_names $west_names -region left:5-[expr {$south_h - 5}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.48

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $reports/floorplan.rpt w]
puts $report [format "%-24s %10.3f x %-10.3f um" die $die_w $die_h]
puts $report [format "%-24s %10.3f um" "south band height" $south_h]
puts $report [format "%-24s %10.3f um" "north band height" $north_h]
puts $report [format "%-24s %10.3f um2" "top cell area" $cell_area]
puts $report [format "%-24s %10d" "top cells" $cell_count]
foreach inst [concat [list $serdes] $slices $lanes] {
    set box [$inst getBBox]
    puts $report [format "%-40s %-18s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] \
        [[$inst getMaster] getName] [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach k {0 1 2} {
    set gap [expr {[lindex $slice_x [expr {$k + 1}]] - [lindex $slice_x $k] - $slice_w}]
    puts $report [format "%-24s %10.3f um" "channel $k to [expr {$k + 1}]" $gap]
}
close $report

write_db $design_dir/2_floorplan.odb
stage_done floorplan
