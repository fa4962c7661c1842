# ============================================================================
# cts.tcl: top clock distribution, local trees and repair
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan_stitch.tcl]
source [file join [file dirname [info script]] .. clock_balance.tcl]

set design_dir $::env(DESIGN_DIR)
set reports    $::env(REPORTS_DIR)

read_kit {slow fast}
foreach {corner view} {slow ss fast ff} {
    read_liberty -corner $corner $::env(SERDES_VIEWS)/serdes_rx_$view.lib
    read_liberty -corner $corner $::env(SLICE_VIEWS)/rsm_slice_$view.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}
read_db $design_dir/4_place.odb
set_flow_rc
# The top's tree is routed on M4 to M7 under its non-default rule. With M7's
# resistance and capacitance its clock wires read within 5 ps of the
# extracted route; with M5's (the flow's setting, which the slice keeps) the
# top's registers read 60 ps late and the slice pins 41 ps, and a tree
# balanced on those left the top's registers early (record of run r32,
# section 7). This stage balances and repairs on M7's.
set_wire_rc -clock -layer M7
set_routing_layers -signal M2-M7 -clock M4-M7
read_flow_sdc $::env(SDC_FILE)
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Slice insertion delay
# ----------------------------------------------------------------------------

# The view's largest clock tree path, from the SS view for max arrivals and
# the FF view for min arrivals (clock_tree_path is in clock_balance.tcl).
# Flat, the slices' registers arrived about 337 to 400 ps after their pins
# at SS, midway 369 ps, against the view's 310.0 to 376.8 ps: the view's
# largest path comes 8 ps past that midpoint, its midpoint 25 ps short
# (record of run r32, section 7). A view written before the slice's tree
# has a minimum of 0, and its slices are then clocked with the top's
# registers.
set slice_insertion {}
foreach {side view} {max ss min ff} {
    set slice_path [clock_tree_path $::env(SLICE_VIEWS)/rsm_slice_$view.lib]
    if {[dict get $slice_path min] == 0} {
        dict set slice_insertion $side 0.0
    } else {
        dict set slice_insertion $side [dict get $slice_path max]
    }
    puts [format "slice view %s clock tree path %.1f to %.1f ps, insertion taken %.1f ps" $view \
        [dict get $slice_path min] [dict get $slice_path max] [dict get $slice_insertion $side]]
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

proc um {value} { expr {$value / double($::dbu)} }

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set serdes [$block findInst u_serdes_rx]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rsm_slice"} { lappend slices [list [[$inst getBBox] xMin] $inst] }
}
set slices [lmap entry [lsort -integer -index 0 $slices] { lindex $entry 1 }]
if {[llength $slices] != 4} { error "cts.tcl: expected 4 slices, found [llength $slices]" }

# The receive macro's halo, as the floorplan sets it
set serdes_halo 10.0
set halo_top    [expr {[um [[$serdes getBBox] yMax]] + $serdes_halo}]
set south_edge  [um [[[lindex $slices 0] getBBox] yMin]]
set north_edge  [um [[[lindex $slices 0] getBBox] yMax]]
set centre_x    [expr {([um [[[lindex $slices 1] getBBox] xMax]] + [um [[[lindex $slices 2] getBBox] xMin]]) / 2.0}]

# Lines of the distribution: the trunk and the slice spine 5 um below the
# slices, the top's south spine 3 um above the halo, the north spine 4 um
# above the slices, and the riser in the centre channel.
set slice_line [expr {$south_edge - 5.0}]
set south_line [expr {$halo_top + 3.0}]
set north_line [expr {$north_edge + 4.0}]
puts [format "clock lines: slice spine y %.1f, south spine y %.1f, north spine y %.1f, riser x %.1f um" \
    $slice_line $south_line $north_line $centre_x]

# ----------------------------------------------------------------------------
# Block clock pins
# ----------------------------------------------------------------------------

# The macros and slices come off the clock net here. The slices hang on the
# slice spine, the receive macro and the lanes on the local trees.
set root [[$block findBTerm core_clk] getNet]
set block_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach pin [dict get {serdes_rx clk fakeregfile_64x64 {wclk rclk} rsm_slice core_clk} [$master getName]] {
        set iterm [$inst findITerm $pin]
        lappend block_clocks $iterm
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Top regions
# ----------------------------------------------------------------------------

# Each register and clock gate on the clock net joins a region: the stage 1
# strip's two halves, stage 2 beside each slice, the slice chains' stages at
# the west pins, each slice's egress buffer, the arbiter, the FIFO control
# and the output registers. The rest (configuration, status, reset) joins
# the nearest region of its band.
proc region_of {name x} {
    set name [string map {\\ ""} $name]
    if {[regexp {^u_rx\d\.capture_} $name]} {
        return [expr {$x < $::centre_x ? "stage1_west" : "stage1_east"}]
    }
    if {[regexp {^u_rx(\d)\.repeat_} $name -> slice]} { return stage2_$slice }
    if {[regexp {^u_egress\.g_buffer\[(\d)\]} $name -> slice]} { return buffer_$slice }
    if {[regexp {^u_egress\.u_arbiter} $name]} { return arbiter }
    if {[regexp {^u_egress\.u_fifo} $name]} { return fifo }
    if {[regexp {^u_scan_stage\.} $name]} { return scan_stages }
    if {[regexp {^u_egress\.u_output} $name]} { return output }
    return ""
}

set regions {}
set others {}
foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    lassign [centre [$inst getBBox]] x y
    set region [region_of [$inst getName] [um $x]]
    if {$region eq ""} {
        lappend others [list $iterm [um $x] [um $y]]
    } else {
        dict lappend regions $region [list $iterm [um $x] [um $y]]
    }
}
foreach region {stage1_west stage1_east stage2_0 stage2_1 stage2_2 stage2_3 scan_stages buffer_0 buffer_1 buffer_2 buffer_3 arbiter fifo output} {
    if {![dict exists $regions $region]} { error "cts.tcl: region $region has no sink" }
}

proc region_centre {sinks} {
    list [mean [lmap sink $sinks { lindex $sink 1 }]] [mean [lmap sink $sinks { lindex $sink 2 }]]
}

proc band_of {y} {
    expr {$y < $::south_edge ? "south" : ($y > $::north_edge ? "north" : "middle")}
}

foreach sink $others {
    lassign $sink iterm x y
    set best ""
    dict for {region sinks} $regions {
        if {$region eq "scan_stages"} continue
        lassign [region_centre $sinks] region_x region_y
        if {[band_of $y] ne "middle" && [band_of $y] ne [band_of $region_y]} continue
        set distance [expr {abs($region_x - $x) + abs($region_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $region] }
    }
    dict lappend regions [lindex $best 1] $sink
}

# A region's tap stands at the centre of its sinks. Where the sinks lie in
# groups far apart along x, the tap falls between them and the tree builder
# runs its branches out and back: in run r28, eight of slice 0's stage 2
# registers, the configuration registers that joined stage 2 as their
# nearest region and the reset pin's register lay 130 to 200 um west of
# the rest; their leaf buffers hung on a level-2 buffer at x 192 um, fed
# from the tap at x 134 um, and the first register of a scan chain came
# 100 ps after the port registers' reference at FF (hold -1.6 ps on its
# scan input). Each region is split wherever two sinks next to each other
# along x lie more than region_gap apart; the largest group keeps the
# region's name and each other group becomes a region of its own, with its
# own tap at its centre.
set region_gap 40.0
set split_regions {}
dict for {region sinks} $regions {
    set groups {}
    set group {}
    set last ""
    foreach sink [lsort -real -index 1 $sinks] {
        if {$last ne "" && [lindex $sink 1] - $last > $region_gap} {
            lappend groups $group
            set group {}
        }
        lappend group $sink
        set last [lindex $sink 1]
    }
    lappend groups $group
    set largest 0
    for {set k 1} {$k < [llength $groups]} {incr k} {
        if {[llength [lindex $groups $k]] > [llength [lindex $groups $largest]]} { set largest $k }
    }
    set part 1
    for {set k 0} {$k < [llength $groups]} {incr k} {
        set group [lindex $groups $k]
        if {$k == $largest} {
            dict set split_regions $region $group
            continue
        }
        lassign [region_centre $group] x y
        set name ${region}_part$part
        incr part
        dict set split_regions $name $group
        puts [format "region %s split: %s, %d sinks at x %.1f to %.1f um, centre %.1f, %.1f um" $region $name \
            [llength $group] [lindex $group 0 1] [lindex $group end 1] $x $y]
    }
}
set regions $split_regions

# ----------------------------------------------------------------------------
# Buffers and lines
# ----------------------------------------------------------------------------

set line_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt_primary]
set line_step   55.0
set distribution_nets {}

proc clock_buffer {name input x y {master ""}} {
    if {$master eq ""} { set master $::line_master }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} { error "cts.tcl: $name exists" }
    $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $::block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend ::distribution_nets $output
    return $output
}

# Repeaters from (x1, y1) to (x2, y2) on a straight line, at most line_step
# apart, the last at the end. Returns {x y net} for the input of the line
# and each repeater, so that taps can join the segment that passes them.
proc clock_line {prefix input x1 y1 x2 y2} {
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set count  [expr {max(1, int(ceil($length / $::line_step)))}]
    set nodes  [list [list $x1 $y1 $input]]
    set net $input
    for {set k 1} {$k <= $count} {incr k} {
        set x [expr {$x1 + ($x2 - $x1) * $k / double($count)}]
        set y [expr {$y1 + ($y2 - $y1) * $k / double($count)}]
        set net [clock_buffer ${prefix}_$k $net $x $y]
        lappend nodes [list $x $y $net]
    }
    return $nodes
}

proc line_end {nodes} { lindex $nodes end 2 }

# The node of a horizontal line whose segment passes x
proc line_net_at {nodes x} {
    set best [lindex $nodes 0 2]
    set direction [expr {[lindex $nodes end 0] >= [lindex $nodes 0 0] ? 1 : -1}]
    foreach node $nodes {
        if {($x - [lindex $node 0]) * $direction >= 0} { set best [lindex $node 2] }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Trunk and slice spine
# ----------------------------------------------------------------------------

# From the west pin east along the south band to point C on the centre line.
lassign [centre [[lindex [$root getBTerms] 0] getBBox]] port_x port_y
set trunk_x [expr {[um $port_x] + 5.0}]
set trunk_start [clock_buffer clock_trunk_0 $root $trunk_x [um $port_y]]
set trunk [line_end [clock_line clock_trunk $trunk_start $trunk_x $slice_line $centre_x $slice_line]]

# The slice spine leaves C with no delay: C to the midpoint of each pair of
# slice pins, then to each pin, so that all four paths have the same length.
# Its last buffer is the slice's tap, 5 um below the pin.
set slice_pins {}
foreach iterm $block_clocks {
    if {[[[$iterm getInst] getMaster] getName] ne "rsm_slice"} continue
    lassign [centre [$iterm getBBox]] x y
    lappend slice_pins [list [um $x] $iterm]
}
set slice_pins [lsort -real -index 0 $slice_pins]
set slice_taps {}
foreach {side pair} [list west [lrange $slice_pins 0 1] east [lrange $slice_pins 2 3]] {
    set half_x [mean [lmap entry $pair { lindex $entry 0 }]]
    set half [line_end [clock_line clock_slice_$side $trunk $centre_x $slice_line $half_x $slice_line]]
    foreach entry $pair {
        lassign $entry x iterm
        set slice [[$iterm getInst] getName]
        set tap [line_end [clock_line clock_slice_$slice $half $half_x $slice_line $x $slice_line]]
        $iterm connect $tap
        lappend slice_taps $slice/core_clk
    }
}

# ----------------------------------------------------------------------------
# Delay line, riser and top spines
# ----------------------------------------------------------------------------

# The top's spines leave C through a delay line, so that the top's taps lag
# the slice taps by the slice's insertion delay less a local tree's depth.
# It is sized once the local trees stand (below) and starts with one buffer.
set top_root [clock_buffer clock_delay_0 $trunk $centre_x [expr {$slice_line - 1.2}]]

# Riser up the centre channel to point N, then the north spine east and west.
# The south spine runs east and west from C at the same height as the
# stage 1 strip.
set riser [clock_line clock_riser $top_root $centre_x $south_line $centre_x $north_line]
set north_top [line_end $riser]
set south_top [clock_buffer clock_south_root $top_root $centre_x $south_line]

# A tap stands at the centre of its sinks, or above the receive macro's halo
# where that centre falls inside it.
set halo_box [list [expr {[um [[$serdes getBBox] xMin]] - $serdes_halo}] [expr {[um [[$serdes getBBox] xMax]] + $serdes_halo}]]
set taps {}
dict for {region sinks} $regions {
    lassign [region_centre $sinks] x y
    if {$x > [lindex $halo_box 0] && $x < [lindex $halo_box 1] && $y < $halo_top} { set y [expr {$halo_top + 1.0}] }
    dict set taps $region [list $x $y [expr {$y > $north_edge ? "north" : "south"}]]
}

foreach band {south north} {
    set band_root [expr {$band eq "north" ? $north_top : $south_top}]
    set line_y    [expr {$band eq "north" ? $north_line : $south_line}]
    foreach side {west east} {
        set reach {}
        dict for {region tap} $taps {
            lassign $tap x y tap_band
            if {$tap_band ne $band} continue
            if {($side eq "west") != ($x < $centre_x)} continue
            lappend reach $x
        }
        if {![llength $reach]} continue
        set far [expr {$side eq "west" ? [tcl::mathfunc::min {*}$reach] : [tcl::mathfunc::max {*}$reach]}]
        set nodes [clock_line clock_${band}_$side $band_root $centre_x $line_y $far $line_y]
        dict for {region tap} $taps {
            lassign $tap x y tap_band
            if {$tap_band ne $band || ($side eq "west") != ($x < $centre_x)} continue
            dict set taps $region [list $x $y $tap_band [line_net_at $nodes $x]]
        }
    }
}

# One tap buffer a region, at the centre of its sinks
set tap_nets {}
dict for {region tap} $taps {
    lassign $tap x y band spine_net
    set tap_net [clock_buffer clock_tap_$region $spine_net $x $y]
    foreach sink [dict get $regions $region] {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $tap_net
    }
    dict set tap_nets $region $tap_net
}

# ----------------------------------------------------------------------------
# Non-default rule
# ----------------------------------------------------------------------------

# Trunk, riser, spines and taps at double spacing. At double width too,
# each wide wire met its vias in a notch that the kit's rectangle-only rule
# (LEF58 RECTONLY, M2 to M7) forbids: 432 of the 1,047 markers left after
# seven detailed-route passes in run r22, all on these nets, and falling by
# a few a pass.
create_ndr -name clock_distribution -spacing {*2}
foreach net $distribution_nets {
    assign_ndr -ndr clock_distribution -net [$net getName]
}

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------

# The tree builder runs below each tap on that tap's sinks only. Each tap
# output is made a clock of its own for the run, so that the builder treats
# the gated branches below it as in a stock tree, balanced against the free
# registers; the distribution above stays as built.
# A region of fewer than four sinks (a group split off above) has no tree:
# its tap drives its sinks directly.
delete_clock [all_clocks]
dict for {region net} $tap_nets {
    if {[llength [dict get $regions $region]] < 4} continue
    create_clock -name tap_$region -period 889 [get_pins clock_tap_$region/Y]
}

# The local trees take no non-default rule: in run r29 the builder gave its
# nets one of double spacing, and the net between two of its abutting delay
# buffers below the arbiter's tap, routed on M2 beside the supply rail, kept
# a spacing marker through every pass of the detailed route.
set tree_buffers [lmap drive {4 8 12} { format BUFx%d_ASAP7_75t_%s $drive $vt_primary }]
clock_tree_synthesis \
    -buf_list $tree_buffers \
    -root_buf [lindex $tree_buffers end] \
    -sink_clustering_enable \
    -apply_ndr none \
    -repair_clock_nets

# The tree builder left one copy of egress buffer 0's lower clock gate with
# no net on its clock pin, 52 registers then unclocked (run r19), and it was
# the only one of 70 copies; on this machine's OpenROAD it left the original
# gate of egress buffer 2 so (release run r32). A gate so left is hung on the
# net of its original's or first clocked copy's clock pin, the same level of
# the same tree; any other register or gate without a clock stops the stage.
set rehung {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|ICG)} $master]} continue
    if {[[$inst findITerm CLK] getNet] ne "NULL"} continue
    set name [$inst getName]
    set sources {}
    if {[regexp {^(.*)_clone_\d+$} $name -> original]} {
        lappend sources [$block findInst $original]
    } elseif {[string match ICG* $master]} {
        for {set k 1} {[set copy [$block findInst ${name}_clone_$k]] ne "NULL"} {incr k} {
            lappend sources $copy
        }
    }
    set source ""
    foreach candidate $sources {
        if {$candidate ne "NULL" && [[$candidate findITerm CLK] getNet] ne "NULL"} { set source $candidate; break }
    }
    if {$source eq ""} { error "cts.tcl: $name has no clock after the tree builder" }
    [$inst findITerm CLK] connect [[$source findITerm CLK] getNet]
    lappend rehung "$name ([$source getName])"
}
puts "clock gates hung on a copy's clock net: [llength $rehung] [join $rehung {, }]"

delete_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_sdc $::env(SDC_FILE)

# scan_en changes only in shift mode. The flow leaves it free for hold repair
# of the shift paths, but its setup at the functional period is no real path.
set_false_path -setup -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Tree measures
# ----------------------------------------------------------------------------

proc clock_arrival {pin side} {
    get_property [get_pins $pin] arrival_${side}_rise
}

# Nets of a local tree, from its tap through the tree's buffers, and
# through its clock gates unless told to stop there
proc local_nets {net {gated 1}} {
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
            } elseif {$gated && [string match ICG* $master]} {
                set output [[$inst findITerm GCLK] getNet]
            } else {
                continue
            }
            if {$output ne "NULL"} { lappend pending $output }
        }
    }
    return $nets
}

# Register clock pins of a local tree, with their arrival
proc local_registers {net side} {
    set arrivals {}
    foreach tree_net [local_nets $net] {
        foreach iterm [$tree_net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
            lappend arrivals [clock_arrival [$inst getName]/CLK $side]
        }
    }
    return $arrivals
}

proc slice_registers {side} {
    mean [lmap pin $::slice_taps { expr {[clock_arrival $pin $side] + [dict get $::slice_insertion $side]} }]
}

# ----------------------------------------------------------------------------
# Delay line and tap trims
# ----------------------------------------------------------------------------

# Each region's register mean at SS must meet the slices' registers (the
# slice pin plus the view's insertion). The common part goes into the delay
# line at C, the rest into trims ahead of each tap buffer. Where the top's
# registers come late instead, the slice spine gets the delay. Two passes:
# the first takes 27 ps a buffer, the second what the first measured.
# The output registers take eg_ready with half the cycle and drive the
# egress ports with 60% of it, so they lag the others by 20 ps, well inside
# the 44 ps that a port register may stand from the mean.
set region_lag {output 20.0}

set trim_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt_primary]
set step 27.0
set delay_count 1
set slice_delay 0
set trim_index 0
set trims {}
dict for {region net} $tap_nets { dict set trims $region 0 }
set band_delay {south 0 north 0}

proc add_delay {iterm prefix count} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
        set upstream [$iterm getNet]
        set name ${prefix}_$::trim_index
        incr ::trim_index
        set delay [odb::dbInst_create $::block $::trim_master $name]
        set output [odb::dbNet_create $::block $name]
        $output setSigType CLOCK
        $delay setLocation [expr {$x - ($k + 1) * [$::trim_master getWidth]}] $y
        $delay setPlacementStatus PLACED
        $iterm disconnect
        [$delay findITerm A] connect $upstream
        [$delay findITerm Y] connect $output
        $iterm connect $output
    }
}

foreach pass {first second third} {
    estimate_parasitics -placement
    set target [slice_registers max]
    set deficits {}
    dict for {region net} $tap_nets {
        set lag [expr {[dict exists $region_lag $region] ? [dict get $region_lag $region] : 0.0}]
        dict set deficits $region [expr {$target + $lag - [mean [local_registers $net max]]}]
    }
    set common [tcl::mathfunc::min {*}[dict values $deficits]]
    puts [format "%s pass: slice registers %.1f ps at SS, %.1f ps a delay buffer, region deficits %s" \
        $pass $target $step [join [lmap {region value} $deficits { format "%s %+.1f" $region $value }] ", "]]

    # Delay line, or the slice spine's delay where the top comes late
    set shift 0.0
    set count [expr {int(round(abs($common) / $step))}]
    if {$count && $common > 0} {
        add_delay [[$block findInst clock_delay_0] findITerm A] clock_delay_line $count
        incr delay_count $count
        set shift [expr {-$count * $step}]
    } elseif {$count} {
        foreach side {west east} {
            add_delay [[$block findInst clock_slice_${side}_1] findITerm A] clock_slice_delay $count
        }
        incr slice_delay $count
        set shift [expr {$count * $step}]
    }

    # Band delays: the south spine's root and the riser's foot each take
    # what all taps of their band still lack
    foreach band {south north} start {clock_south_root clock_riser_1} {
        set rests [lmap {region deficit} $deficits {
            if {[lindex [dict get $taps $region] 2] ne $band} continue
            expr {$deficit + $shift}
        }]
        set count [expr {int(round(max(0.0, [tcl::mathfunc::min {*}$rests]) / $step))}]
        if {!$count} continue
        add_delay [[$block findInst $start] findITerm A] clock_band_delay $count
        dict incr band_delay $band $count
        foreach {region deficit} $deficits {
            if {[lindex [dict get $taps $region] 2] eq $band} {
                dict set deficits $region [expr {$deficit - $count * $step}]
            }
        }
    }

    # Trims ahead of the taps that remain early
    dict for {region deficit} $deficits {
        set rest [expr {$deficit + $shift}]
        set count [expr {$rest > $step / 2 ? int(round($rest / $step)) : 0}]
        if {!$count} continue
        add_delay [[$block findInst clock_tap_$region] findITerm A] clock_trim $count
        dict incr trims $region $count
    }

    # Measured delay of the buffers added, for the next pass
    estimate_parasitics -placement
    set steps {}
    foreach inst [$block getInsts] {
        if {![regexp {^clock_(trim|delay_line|band_delay|slice_delay)_} [$inst getName]]} continue
        lappend steps [expr {[clock_arrival [$inst getName]/Y max] - [clock_arrival [$inst getName]/A max]}]
    }
    if {[llength $steps]} { set step [mean $steps] }
}

# ----------------------------------------------------------------------------
# Receive macro and FIFO lanes
# ----------------------------------------------------------------------------

# Each macro gets a BUFx16f beside its clock pins, hung on the local tree of
# the registers it talks to at the net whose arrival suits it: the receive
# macro on a stage 1 tree, 15 ps after its capture registers at FF (this
# covers their hold and the 8 ps of uncertainty), and each pair of lanes on
# the FIFO control tree with the registers that drive the lanes' inputs.
proc hang_clock_pin {iterm location nets target side} {
    lassign $location x y
    set best ""
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set arrival [clock_arrival [$inst getName]/Y $side]
        lassign [centre [$inst getBBox]] driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($::dbu)}]
        set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $arrival $distance] }
    }
    lassign $best - net arrival distance
    $iterm connect $net
    return [list $net $arrival $distance]
}

# Registers within three cells of a macro pin, upstream for inputs and
# downstream for outputs
proc near_registers {macro direction} {
    set registers {}
    set pending {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend pending [list [$iterm getNet] 0]
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net depth
        if {$direction eq "in"} {
            set driver [$net getFirstOutput]
            set cells [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
        } else {
            set cells [lmap iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                $iterm getInst
            }]
        }
        foreach inst $cells {
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[string match SDF* [$master getName]]} {
                dict set registers [$inst getName] 1
            } elseif {$depth < 3} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
                    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
                        lappend pending [list [$iterm getNet] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return [dict keys $registers]
}

set driver_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt_primary]
set serdes_lag 15.0
set drivers {}
foreach iterm $block_clocks {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "rsm_slice"} continue
    lassign [centre [$iterm getBBox]] x y
    if {$master eq "serdes_rx"} {
        set name clock_driver_serdes
        set registers [near_registers $inst out]
        set offset $serdes_lag
        set nets [concat [local_nets [dict get $tap_nets stage1_west] 0] [local_nets [dict get $tap_nets stage1_east] 0]]
        set place [list $x [expr {$y + round(($serdes_halo + 1.0) * $dbu)}]]
    } else {
        # Lanes stand in facing pairs, one driver for both lanes' clocks
        if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} { error "cts.tcl: no lane index in [$inst getName]" }
        set name clock_driver_lanes_[expr {$lane / 2}]
        set registers [near_registers $inst in]
        set offset 0.0
        set nets [local_nets [dict get $tap_nets fifo] 0]
        set place [list $x [expr {[[$inst getBBox] yMax] + round(1.2 * $dbu)}]]
    }
    if {![llength $registers]} { error "cts.tcl: no register talks to [$inst getName]" }
    set target [expr {[mean [lmap register $registers { clock_arrival $register/CLK min }]] + $offset}]
    if {![dict exists $drivers $name]} {
        set driver [odb::dbInst_create $block $driver_master $name]
        lassign $place driver_x driver_y
        $driver setLocation [expr {$driver_x - [$driver_master getWidth] / 2}] $driver_y
        $driver setPlacementStatus PLACED
        set output [odb::dbNet_create $block $name]
        $output setSigType CLOCK
        [$driver findITerm Y] connect $output
        dict set drivers $name [list $target $nets $place [list $iterm]]
    } else {
        dict set drivers $name [lreplace [dict get $drivers $name] 3 3 [concat [lindex [dict get $drivers $name] 3] [list $iterm]]]
    }
    $iterm connect [$block findNet $name]
}

# Hung twice: at the target, then earlier by the measured delay from the
# chosen net to the pins.
set hung {}
foreach pass {first second} {
    set hung {}
    dict for {name entry} $drivers {
        lassign $entry target nets place pins
        set input [[$block findInst $name] findITerm A]
        set delay 0.0
        if {$pass eq "second"} {
            set pin [lindex $pins 0]
            set pin_name [[$pin getInst] getName]/[[$pin getMTerm] getName]
            set upstream [[[$input getNet] getFirstOutput] getInst]
            set delay [expr {[clock_arrival $pin_name min] - [clock_arrival [$upstream getName]/Y min]}]
            $input disconnect
        }
        lassign [hang_clock_pin $input $place $nets [expr {$target - $delay}] min] net arrival distance
        lappend hung [format "%-28s %-40s FF target %6.1f ps, net %6.1f ps, net to pin %5.1f ps, %5.1f um" \
            $name [$net getName] $target $arrival $delay $distance]
    }
    estimate_parasitics -placement
}
repair_clock_nets
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains again
# ----------------------------------------------------------------------------

# Stitched again on the tree's leaf nets, so that few shift paths see the
# skew between two leaves.
set scan_lengths [scan_stitch {scan_in[12] scan_in[13] scan_in[14] scan_in[15]} \
    {scan_out[12] scan_out[13] scan_out[14] scan_out[15]} 1]
puts "scan chains $scan_lengths"
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Nets between a port and its buffer stay as they are. Hold repair would
# put its buffer ahead of the port buffer and stops there (RSZ-3009).
foreach inst [$block getInsts] {
    if {[string match port_buffer* [$inst getName]]} { [[$inst findITerm A] getNet] setDoNotTouch 1 }
}

set cells_before [llength [$block getInsts]]
foreach corner {slow fast} {
    puts [format "before repair %-6s setup WNS %8.1f ps  hold WNS %8.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

repair_timing -setup
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin 6 -max_buffer_percent 40
set cells_hold [llength [$block getInsts]]

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

proc tree_report {file label} {
    set top_low  1e9
    set top_high -1e9
    foreach side {max min} corner {SS FF} {
        puts $file [format "%s, %s: slice registers %.1f ps (slice pins %s ps)" $label $corner \
            [slice_registers $side] [join [lmap pin $::slice_taps { format %.1f [clock_arrival $pin $side] }] " "]]
        dict for {region net} $::tap_nets {
            set arrivals [local_registers $net $side]
            set tap [clock_arrival clock_tap_$region/Y $side]
            puts $file [format "  %-12s tap %6.1f ps, %5d registers %6.1f to %6.1f ps, mean %6.1f ps, spread %5.1f ps" \
                $region $tap [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
                [mean $arrivals] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
        }
        foreach iterm $::block_clocks {
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            puts $file [format "  %-48s %6.1f ps" $pin [clock_arrival $pin $side]]
        }
    }
}

set report [open $reports/5_cts.rpt w]
foreach corner {slow fast} {
    puts $report [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $report [format "delay line %d buffers, slice spine delay %d buffers a side, %.1f ps a delay buffer" \
    $delay_count $slice_delay $step]
puts $report "band delays: south [dict get $band_delay south], north [dict get $band_delay north] buffers"
puts $report "tap trims: [join [lmap {region count} $trims { format %s:%d $region $count }] { }]"
puts $report "clock gates hung on a copy's clock net after the tree builder: [llength $rehung] [join $rehung {, }]"
puts $report [join $hung \n]
tree_report $report "placement parasitics"
puts $report [format "cells: %d before repair, %d after setup repair, %d after hold repair" \
    $cells_before $cells_setup $cells_hold]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
}
puts $report [format "scan chains %s" [join $scan_lengths " "]]
puts $report [format "top cells %d, area %.1f um2 (taps excluded)" $cells $cell_area]
flush $report

# The same on a global route, to see that the tree holds on real wires
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion
estimate_parasitics -global_routing
tree_report $report "global route"
close $report

report_clock_skew -setup > $reports/5_cts_skew.rpt
report_clock_latency > $reports/5_cts_latency.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/5_cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/5_cts_hold.rpt
puts [exec cat $reports/5_cts.rpt]

write_db $design_dir/5_cts.odb
stage_done cts
