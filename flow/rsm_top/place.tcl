# ============================================================================
# place.tcl: rsm_top timing-driven placement with electrical repair
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan_stitch.tcl]

set design_dir $::env(DESIGN_DIR)
set reports    $::env(REPORTS_DIR)

read_kit {slow fast}
foreach {corner view} {slow ss fast ff} {
    read_liberty -corner $corner $::env(SERDES_VIEWS)/serdes_rx_$view.lib
    read_liberty -corner $corner $::env(SLICE_VIEWS)/rsm_slice_$view.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}
read_db $design_dir/3_pdn.odb
set_flow_rc

# The top routes up to M7, its only layer over the slices.
set_routing_layers -signal M2-M7 -clock M4-M7

# scan_en stays held low here, as in the func sign-off mode. Left free, its
# 50% budget into every clock gate outweighs all real paths in the placer,
# and placement has no hold repair that would need it free.
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use_cells

# Clocks stay ideal, with the SDC's uncertainty, until the tree is built.

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Flops become scan flops ahead of placement, so that the placer sees their
# full width. Chains and the enable tree follow once the flops have a place.
# The slice chains' stage registers are links of those chains and stay plain.
set scan_flops [scan_swap {u_scan_stage.*}]

# ----------------------------------------------------------------------------
# Egress buffer data registers
# ----------------------------------------------------------------------------

# Each egress buffer is set in a block of rows above its own slice, in the
# order of its bits, and held there through global placement. Left free,
# the placer drew the outer slices' buffers to the lanes, and slices 0 and 3
# then crossed 240 um of the band within the slice's half cycle (run r13);
# it drew the inner slices' buffers into the strip below the lanes, where
# their 2,048 registers, the arbiter and the lanes' write side reached 60%
# density and the detailed router left 118 of its 179 violations (run r20).
# Placement regions made the placer diverge (GPL-0305). A block is tall,
# with registers on every fourth row, so that the 512-bit words leave it
# sideways without crowding. A 12 um strip stalled global routing (run r14).
# The inner blocks stand beside the lanes, not under them: set under the
# lanes with fewer rows (run r21), they moved the detailed router's
# violations to the strip's flanks.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set block_rows    37
set block_spacing 4
set block_width   [expr {round(60.0 * $dbu)}]
set lane_margin   [expr {round(2.0 * $dbu)}]
set lanes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    $inst getBBox
}]
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] - y
    dict set rows $y [list [$row getOrient] [[$row getSite] getWidth]]
}
set held_registers {}
set buffer_registers {}
foreach slice {0 1 2 3} {
    set prefix "u_egress.g_buffer\\\[$slice\\\].u_buffer.g_entry\\\["
    set registers {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first $prefix $name] != 0} continue
        if {![regexp {g_entry\\\[(\d)\\\]\.(lower|upper)_data_q\\\[(\d+)\\\]} $name -> entry half bit]} continue
        lappend registers [list $bit $entry $half $inst]
    }
    if {[llength $registers] != 1024} {
        error "place.tcl: egress buffer $slice has [llength $registers] data registers, expected 1024"
    }
    set registers [lsort -integer -index 0 [lsort -index 2 [lsort -integer -index 1 $registers]]]
    set box [[$block findInst u_slice$slice] getBBox]
    set above [lsort -integer [lmap y [dict keys $rows] {
        if {$y <= [$box yMax]} continue
        set y
    }]]
    # A block that would lie under the lanes is moved sideways, clear of
    # them, on its slice's outer side, and keeps its rows
    set rows_here $block_rows
    set width     $block_width
    set x_start [expr {([$box xMin] + [$box xMax] - $width) / 2}]
    set lanes_above [lmap lane $lanes { if {[$lane yMin] <= [$box yMax]} continue; set lane }]
    if {[llength $lanes_above]} {
        set lanes_x0 [tcl::mathfunc::min {*}[lmap lane $lanes_above { $lane xMin }]]
        set lanes_x1 [tcl::mathfunc::max {*}[lmap lane $lanes_above { $lane xMax }]]
        if {$x_start < $lanes_x1 && $x_start + $width > $lanes_x0} {
            if {[$box xMin] + [$box xMax] < $lanes_x0 + $lanes_x1} {
                set x_start [expr {$lanes_x0 - $lane_margin - $width}]
            } else {
                set x_start [expr {$lanes_x1 + $lane_margin}]
            }
        }
        if {$x_start + $width <= [$box xMin] || $x_start >= [$box xMax]} {
            error "place.tcl: egress buffer $slice block cannot stand beside the lanes above its slice"
        }
    }
    set used {}
    for {set row 0} {$row < $rows_here} {incr row} {
        lappend used [lindex $above [expr {1 + $row * $block_spacing}]]
    }
    set columns [expr {int(ceil([llength $registers] / double($rows_here)))}]
    set column_pitch [expr {$width / double($columns)}]
    set index 0
    foreach entry $registers {
        set inst [lindex $entry 3]
        set y [lindex $used [expr {$index % $rows_here}]]
        lassign [dict get $rows $y] orient site
        set x [expr {round($x_start + ($index / $rows_here) * $column_pitch)}]
        $inst setLocation [expr {$x - $x % $site}] $y
        $inst setOrient $orient
        $inst setPlacementStatus FIRM
        lappend held_registers $inst
        incr index
    }
    lappend buffer_registers [format "%d: %d in %d rows over %.1f um" $slice [llength $registers] \
        $rows_here [expr {double($width) / $dbu}]]

    # Gates with their registers
    # Each clock gate of the buffer is held at the centre of the data
    # registers that it gates, with the rest of its registers (the entry's
    # bytes, start, end and context), so that its local tree stays inside
    # the block. Left free, the gates and fields went to the arbiter and a
    # gated tree spanned 240 um (run r14).
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        if {[string first "u_egress.g_buffer\\\[$slice\\\]" [$gate getName]] != 0} continue
        set held {}
        set free {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $gate} continue
            if {[$inst getPlacementStatus] eq "FIRM"} { lappend held $inst } else { lappend free $inst }
        }
        if {![llength $held]} { error "place.tcl: gate [$gate getName] has no held register" }
        set x [expr {round([tcl::mathop::+ {*}[lmap inst $held { lindex [$inst getLocation] 0 }]] / double([llength $held]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap inst $held { lindex [$inst getLocation] 1 }]] / double([llength $held]))}]
        foreach inst [concat [list $gate] $free] {
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend held_registers $inst
        }
        lappend buffer_registers "gate [$gate getName] with [llength $free] more"
    }
}

# ----------------------------------------------------------------------------
# Slice chain stages
# ----------------------------------------------------------------------------

# The scan ports keep half the cycle outside in func mode too, and a slice
# takes the other half inside, so a slice chain's ends cannot also cross up
# to 550 um of the top. Each end's stage register is held beside its west pin.
set scan_stages 0
foreach inst [$block getInsts] {
    if {![regexp {^u_scan_stage\.(in|out)_q\\?\[(\d+)\\?\]} [$inst getName] -> side chain]} continue
    set port [$block findBTerm "scan_${side}\[$chain\]"]
    if {$port eq "NULL"} { error "place.tcl: no port scan_${side}\[$chain\]" }
    set box [$port getBBox]
    $inst setLocation [expr {[$box xMax] + round(3.0 * $dbu)}] [$box yMin]
    $inst setPlacementStatus FIRM
    lappend held_registers $inst
    incr scan_stages
}
if {$scan_stages != 24} { error "place.tcl: found $scan_stages slice chain stage registers, expected 24" }

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density 0.60
foreach inst $held_registers { $inst setPlacementStatus PLACED }

# ----------------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------------

# A gate that drives hundreds of registers heads a deep subtree and takes its
# clock some 250 ps ahead of them, which its enable loses: the output's gates
# missed their gating check by 258.5 ps at global route (run r18). Such a
# gate is cloned for each further group of 64 registers, in x order, and each
# copy stands at its group's centre. Pins other than GCLK share the gate's nets.
set clone_size 64
set gate_clones {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $gate} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $x $y $iterm]
    }
    set groups [expr {int(ceil([llength $sinks] / double($clone_size)))}]
    if {$groups < 2} continue
    set sinks [lsort -integer -index 0 $sinks]
    set size  [expr {int(ceil([llength $sinks] / double($groups)))}]
    for {set k 0} {$k < $groups} {incr k} {
        set group [lrange $sinks [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
        if {![llength $group]} continue
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
        if {$k == 0} {
            $gate setLocation $x $y
            continue
        }
        set name  [$gate getName]_clone_$k
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        set net   [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        foreach iterm [$gate getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "GCLK" || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            [$clone findITerm $pin] connect [$iterm getNet]
        }
        [$clone findITerm GCLK] connect $net
        foreach sink $group {
            [lindex $sink 2] disconnect
            [lindex $sink 2] connect $net
        }
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
    }
    lappend gate_clones "[$gate getName] $groups"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Input ports whose net reaches anything but a buffer get one beside the pin,
# kept through repair. The scan enable and the top's chain inputs are left to
# the scan steps, which rebuild those nets. The buffer and its net must not
# share a name, or the SPEF reader takes the buffer's pins for nodes of the
# net.
set core  [$block getCoreArea]
set inset $dbu
set port_buffers {}
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] in {core_clk scan_en}} continue
    set bare 0
    foreach iterm [[$port getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set bare -1; break }
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {$bare != 1} continue
    set box [$port getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max([$box yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
    insert_buffer -buffer_cell [lindex $buffer_cell 0] -net [$port getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_buffer -net_name port_buffered
    lappend port_buffers [$port getName]
}
foreach inst [$block getInsts] {
    if {[string match port_buffer* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The slices' chains run through their own ports, so only the top's flops
# are stitched here, on chains 12 to 15. The scan ports keep their half-cycle
# budget in func mode too, so each chain runs out across the die and back,
# and starts and ends beside the west pins.
set scan_inputs  {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}
set scan_outputs {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
set scan_lengths [scan_stitch $scan_inputs $scan_outputs 1]
set scan_buffers [scan_enable_tree scan_en 16 \
    [lmap drive {4 8 12} { format BUFx%d_ASAP7_75t_%s $drive $vt_primary }]]

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set report [open $reports/4_place.rpt w]
foreach corner {slow fast} {
    puts $report [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}

# Distance from each receive macro output pin to the registers it drives
set far 0.0
set far_name ""
set stage1 0
foreach iterm [[$block findInst u_serdes_rx] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
        lassign [$inst getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        incr stage1
        if {$distance > $far} {
            set far $distance
            set far_name [$inst getName]
        }
    }
}
puts $report [format "stage 1: %d registers, farthest %.1f um from its macro pin (%s)" $stage1 $far $far_name]

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
}
puts $report [format "scan flops %d, chains %s, enable buffers %s, slice chain stages %d" \
    $scan_flops [join $scan_lengths " "] [join $scan_buffers " "] $scan_stages]
puts $report "port buffers: [join $port_buffers {, }]"
puts $report "clock gates cloned: [join $gate_clones {, }]"
puts $report [format "egress buffer data registers held above their slices, %s" [join $buffer_registers ", "]]
puts $report [format "top cells %d, area %.1f um2 (taps excluded)" $cells $cell_area]
close $report

# Worst paths by interface
set paths $reports/4_place_paths.rpt
set groups [list \
    "macro to stage 1"     [list -through [get_pins u_serdes_rx/rx*]] \
    "stage 2 to slices"    [list -to [get_pins -of_objects [get_cells u_slice*] -filter "direction == input"]] \
    "slices to north band" [list -from [get_cells u_slice*]] \
    "status to macro"      [list -to [get_pins u_serdes_rx/fc_slot_free*]] \
    "egress outputs"       [list -to [get_ports eg_*]] \
    "egress ready"         [list -from [get_ports eg_ready]]]
set file [open $paths w]
close $file
foreach {title selection} $groups {
    set file [open $paths a]
    puts $file "\n==== $title"
    close $file
    report_checks -corner slow -path_delay max {*}$selection -group_path_count 3 \
        -fields {fanout cap slew} -digits 1 >> $paths
}
report_checks -corner slow -path_delay max -group_path_count 20 -fields {fanout cap slew} \
    -digits 1 > $reports/4_place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold.rpt
puts [exec cat $reports/4_place.rpt]

write_db $design_dir/4_place.odb
stage_done place

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Supply nets hidden, since the grid covers the whole die
save_image -resolution 0.4 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $reports/4_place.png
