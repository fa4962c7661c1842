# ============================================================================
# cts.tcl: top clock tree, block clocks and timing repair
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
set_routing_layers -signal M2-M7 -clock M4-M7
read_flow_sdc $::env(SDC_FILE)
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Slice insertion delay
# ----------------------------------------------------------------------------

# The slice is balanced on the mean of its view's clock tree paths at SS. A
# view written before the slice's tree is built has a minimum of 0 and times
# every arc from the pin, so its slices are clocked with the top's registers
# (clock_tree_path is in clock_balance.tcl).
set slice_path [clock_tree_path $::env(SLICE_VIEWS)/rsm_slice_ss.lib]
if {[dict get $slice_path min] == 0} {
    set slice_insertion 0.0
} else {
    set slice_insertion [expr {([dict get $slice_path min] + [dict get $slice_path max]) / 2.0}]
}
puts [format "slice view clock tree path %.1f to %.1f ps, insertion taken %.1f ps" \
    [dict get $slice_path min] [dict get $slice_path max] $slice_insertion]

# ----------------------------------------------------------------------------
# Block clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the macros and slices on a macro tree of their
# own, clocked well apart from the registers. Their clock pins are taken off
# the clock net here and joined to the register tree once it is built.
set block_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach pin [dict get {serdes_rx clk fakeregfile_64x64 {wclk rclk} rsm_slice core_clk} [$master getName]] {
        set iterm [$inst findITerm $pin]
        lappend block_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set tree_buffers [lmap drive {4 8 12} { format BUFx%d_ASAP7_75t_%s $drive $vt_primary }]

clock_tree_synthesis \
    -buf_list $tree_buffers \
    -root_buf [lindex $tree_buffers end] \
    -sink_clustering_enable \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

# The SDC is read again once the tree stands, so that the port delays count
# from the registers' mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_sdc $::env(SDC_FILE)

# scan_en changes only in shift mode, at 100 MHz, and is held low in func.
# The flow leaves it free for hold repair of the shift paths, but its setup
# at the functional period is no real path: the clock gates sit ahead of the
# registers in the tree and would need the enable well inside the cycle.
set_false_path -setup -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock gates and blocks onto the register tree
# ----------------------------------------------------------------------------

# Nets of the ungated tree, from the clock port through its buffers, and
# short of the blocks' own drivers
proc tree_nets {net} {
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            if {[string match clock_driver_* [$inst getName]] || [string match clock_spine_* [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend pending $output }
        }
    }
    return $nets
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

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc clock_arrival {pin side} {
    get_property [get_pins $pin] arrival_${side}_rise
}

# Buffered nets of the tree with their arrivals at SS and FF and the place of
# their driver. The port's own net is left out, since it runs from the west
# edge.
proc tree_taps {root} {
    set taps {}
    foreach net [tree_nets $root] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set name [[$driver getInst] getName]
        lappend taps [list $net [clock_arrival $name/Y max] [clock_arrival $name/Y min] \
            {*}[centre [[$driver getInst] getBBox]]]
    }
    return $taps
}

# Joins a clock pin to the tap whose arrival (min: FF, max: SS) best matches
# the target, with 0.5 ps for each um from the tap's driver to the location
# given.
proc hang_clock_pin {iterm location taps target side} {
    lassign $location x y
    set best ""
    foreach tap $taps {
        lassign $tap net slow fast driver_x driver_y
        set arrival [expr {$side eq "max" ? $slow : $fast}]
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($::dbu)}]
        set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $arrival $distance] }
    }
    lassign $best - net arrival distance
    $iterm connect $net
    return [list $net $arrival $distance]
}

# Register clock pins below a net, through the tree's buffers
proc tree_registers {net} {
    set names {}
    foreach tree_net [tree_nets $net] {
        foreach iterm [$tree_net getITerms] {
            if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                lappend names [[$iterm getInst] getName]
            }
        }
    }
    return $names
}

# Removes tree buffers that drive nothing, until none is left
proc remove_idle_branches {root} {
    while 1 {
        set idle {}
        foreach net [tree_nets $root] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [llength [$net getITerms]] > 1} continue
            lappend idle [[$driver getInst] getName]
        }
        if {![llength $idle]} break
        estimate_parasitics -placement
        remove_buffers {*}$idle
    }
    estimate_parasitics -placement
}

set root [[$block findBTerm core_clk] getNet]
set registers [lmap inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    $inst getName
}]

# Clock gates
# The tree builder clocks the gates on a tree of their own, well ahead of the
# free registers. Each gate is moved onto the tree net where its own
# registers then meet the free registers' mean arrival at SS.
set free_mean [mean [lmap name [tree_registers $root] { clock_arrival $name/CLK max }]]
set taps [tree_taps $root]
set gate_moves {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set clock [$gate findITerm CLK]
    set gated [tree_registers [[$gate findITerm GCLK] getNet]]
    if {![llength $gated]} continue
    set below [expr {[mean [lmap name $gated { clock_arrival $name/CLK max }]] - [clock_arrival [$gate getName]/CLK max]}]
    $clock disconnect
    lassign [hang_clock_pin $clock [centre [$clock getBBox]] $taps [expr {$free_mean - $below}] max] net arrival distance
    lappend gate_moves [format "%-60s below %6.1f ps, net %-32s %6.1f ps, %5.1f um" \
        [$gate getName] $below [$net getName] $arrival $distance]
}
remove_idle_branches $root
repair_clock_nets
estimate_parasitics -placement

# Leaves
# The tree builder left the registers' arrivals spread over 237 ps at SS
# (run r12), with the south band's registers last. Early leaves are delayed
# to the 95th percentile of all arrivals.
lassign [balance_leaves clock_leaf BUFx4_ASAP7_75t_$vt_primary 20.0 10.0 95] leaf_target leaf_count leaf_buffers
estimate_parasitics -placement
puts [format "leaf balance: target %.1f ps, %d leaves, %d buffers" $leaf_target $leaf_count $leaf_buffers]

# ----------------------------------------------------------------------------
# Slice clock spine
# ----------------------------------------------------------------------------

# The slices' clock pins sit at the centre of their south edges. They are fed
# by a spine of their own along the south band: from the port to the centre
# of the four pins, then to the centre of each pair and on to each pin, with
# a buffer every 60 um or less. Both halves and all four ends have the same
# length, so the slices are clocked together.
set spine_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt_primary]
set spine_step 60.0
set spine_index 0

proc spine_buffer {input x y} {
    set name clock_spine_$::spine_index
    incr ::spine_index
    set inst [odb::dbInst_create $::block $::spine_master $name]
    $inst setLocation [expr {round($x * $::dbu - [$::spine_master getWidth] / 2)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $::block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# Buffers from x1 to x2 at height y, the last one at x2; returns its net
proc spine_line {input x1 x2 y} {
    set count [expr {max(1, int(ceil(abs($x2 - $x1) / $::spine_step)))}]
    set net $input
    for {set k 1} {$k <= $count} {incr k} {
        set net [spine_buffer $net [expr {$x1 + ($x2 - $x1) * $k / double($count)}] $y]
    }
    return $net
}

set slice_pins {}
foreach entry $block_clocks {
    set iterm [lindex $entry 0]
    if {[[[$iterm getInst] getMaster] getName] ne "rsm_slice"} continue
    lassign [centre [$iterm getBBox]] x y
    lappend slice_pins [list [expr {$x / double($dbu)}] $iterm]
}
set slice_pins [lsort -real -index 0 $slice_pins]
if {[llength $slice_pins] != 4} { error "cts.tcl: expected 4 slice clock pins, found [llength $slice_pins]" }
lassign [centre [[lindex $slice_pins 0 1] getBBox]] - pin_y
set spine_y [expr {$pin_y / double($dbu) - 5.0}]
set xs [lmap entry $slice_pins {lindex $entry 0}]
set centre_x [mean $xs]
set west_x   [mean [lrange $xs 0 1]]
set east_x   [mean [lrange $xs 2 3]]

lassign [centre [[lindex [$root getBTerms] 0] getBBox]] port_x port_y
set port_x [expr {$port_x / double($dbu)}]
set trunk [spine_buffer $root [expr {$port_x + 5.0}] $spine_y]
set trunk [spine_line $trunk [expr {$port_x + 5.0}] $centre_x $spine_y]
set spine_ends {}
foreach {half_x pair} [list $west_x [lrange $slice_pins 0 1] $east_x [lrange $slice_pins 2 3]] {
    set half [spine_line $trunk $centre_x $half_x $spine_y]
    foreach entry $pair {
        lassign $entry x iterm
        set end [spine_line $half $half_x $x $spine_y]
        $iterm connect $end
        lappend spine_ends [[$iterm getInst] getName]/core_clk
    }
}
estimate_parasitics -placement
set spine_arrivals [lmap pin $spine_ends { clock_arrival $pin max }]
puts [format "slice spine: %d buffers, slice pins at %s ps at SS" $spine_index \
    [join [lmap value $spine_arrivals {format %.1f $value}] ", "]]

# ----------------------------------------------------------------------------
# Register tree delay
# ----------------------------------------------------------------------------

# The slices' registers are clocked their insertion delay after the slice
# pin. The top's own tree is shorter, so a chain of buffers goes between the
# port and the root of the register tree until the top's registers meet the
# slices' registers at SS.
set register_mean [mean [lmap name $registers { clock_arrival $name/CLK max }]]
set lag [expr {[mean $spine_arrivals] + $slice_insertion - $register_mean}]
set root_loads {}
foreach iterm [$root getITerms] {
    if {[[$iterm getInst] getName] ne "clock_spine_0"} { lappend root_loads $iterm }
}
set chain_count [expr {$lag > 13.5 ? int(round($lag / 27.0)) : 0}]
# The slices' spine gets the delay instead where the top's registers come
# late.
if {$lag < -13.5} {
    set spine_start [[$block findInst clock_spine_0] findITerm A]
    set count [expr {int(round(-$lag / 27.0))}]
    lassign [[$spine_start getInst] getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
        set upstream [$spine_start getNet]
        set inst [odb::dbInst_create $block $spine_master clock_spine_delay_$k]
        set output [odb::dbNet_create $block clock_spine_delay_$k]
        $output setSigType CLOCK
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $spine_start disconnect
        [$inst findITerm A] connect $upstream
        [$inst findITerm Y] connect $output
        $spine_start connect $output
    }
    estimate_parasitics -placement
    puts [format "slice spine delay: %d buffers for %.1f ps, slice pins now %.1f ps" $count [expr {-$lag}] \
        [mean [lmap pin $spine_ends { clock_arrival $pin max }]]]
}
# The chain is built in two steps: the first assumes 27 ps a buffer, the
# second adds what the measured delay a buffer calls for.
lassign [centre [[[lindex $root_loads 0] getInst] getBBox]] chain_x chain_y
set chain_end $root
set chain_built 0
foreach step {first second} {
    for {set k 0} {$k < $chain_count} {incr k} {
        set inst [odb::dbInst_create $block $spine_master clock_delay_$chain_built]
        $inst setLocation [expr {$chain_x + $chain_built * round(1.0 * $dbu)}] $chain_y
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block clock_delay_$chain_built]
        $output setSigType CLOCK
        [$inst findITerm A] connect $chain_end
        [$inst findITerm Y] connect $output
        set chain_end $output
        incr chain_built
    }
    foreach iterm $root_loads {
        $iterm disconnect
        $iterm connect $chain_end
    }
    estimate_parasitics -placement
    set register_mean [mean [lmap name $registers { clock_arrival $name/CLK max }]]
    set remaining [expr {[mean [lmap pin $spine_ends { clock_arrival $pin max }]] + $slice_insertion - $register_mean}]
    set per_buffer [expr {$chain_built ? ($lag - $remaining) / $chain_built : 27.0}]
    if {$per_buffer < 5.0} { error "cts.tcl: the register tree delay gains [format %.1f $per_buffer] ps a buffer" }
    set chain_count [expr {$remaining > $per_buffer / 2 ? int(round($remaining / $per_buffer)) : 0}]
}
puts [format "register tree delay: %.1f ps needed, %d buffers, register mean now %.1f ps, slice pins %.1f ps" \
    $lag $chain_built $register_mean [mean [lmap pin $spine_ends { clock_arrival $pin max }]]]

# ----------------------------------------------------------------------------
# Receive macro and FIFO lanes
# ----------------------------------------------------------------------------

# Each block gets a BUFx16f of its own beside its clock pins, since the FIFO
# lanes load 25 fF a pin.
set driver_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt_primary]
set drivers {}
foreach entry $block_clocks {
    set iterm [lindex $entry 0]
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "rsm_slice"} continue
    set name clock_driver_[string map {. _ \\ "" [ _ ] _} [$inst getName]]
    set driver [$block findInst $name]
    if {$driver eq "NULL"} {
        set driver [odb::dbInst_create $block $driver_master $name]
        lassign [centre [$iterm getBBox]] x y
        set box [$inst getBBox]
        set row [expr {round(0.27 * $dbu)}]
        set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + 4 * $row : [$box yMin] - 5 * $row}]
        $driver setLocation [expr {$x - [$driver_master getWidth] / 2}] $y
        $driver setPlacementStatus PLACED
        set output [odb::dbNet_create $block $name]
        $output setSigType CLOCK
        [$driver findITerm Y] connect $output
        dict set drivers $name [list $driver $iterm]
    }
    $iterm connect [[$driver findITerm Y] getNet]
}

# Targets for each block's clock pins
# The receive macro's outputs can change at its own clock edge, so it is
# clocked 15 ps after its capture registers at FF, which covers their hold
# time and the 8 ps of uncertainty. Its inputs have 0 ps of hold and gain the
# same 15 ps of setup. A FIFO lane is clocked with the registers that drive
# its inputs at FF, which keeps its hold buffers few.
set serdes_lag 15.0
set targets {}
dict for {name entry} $drivers {
    lassign $entry driver iterm
    set inst [$iterm getInst]
    switch -- [[$inst getMaster] getName] {
        serdes_rx {
            set capture [near_registers $inst out]
            if {![llength $capture]} { error "cts.tcl: no register captures [$inst getName]" }
            set target [expr {[mean [lmap register $capture { clock_arrival $register/CLK min }]] + $serdes_lag}]
            dict set targets $name [list $target min]
        }
        fakeregfile_64x64 {
            set launch [near_registers $inst in]
            if {![llength $launch]} { error "cts.tcl: no register drives [$inst getName]" }
            dict set targets $name [list [mean [lmap register $launch { clock_arrival $register/CLK min }]] min]
        }
    }
}

# Each driver is hung twice: first at its pins' target, then again earlier
# by the delay from its tap to the pins. Long taps are buffered after that,
# so that the tree above keeps its timing.
foreach pass {first second} {
    set hung {}
    set taps [tree_taps $root]
    dict for {name entry} $drivers {
        lassign $entry driver iterm
        lassign [dict get $targets $name] target side
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set input [$driver findITerm A]
        set delay 0.0
        if {$pass eq "second"} {
            set tap [[$input getNet] getFirstOutput]
            set delay [expr {[clock_arrival $pin $side] - [clock_arrival [[$tap getInst] getName]/Y $side]}]
            $input disconnect
        }
        set location [centre [$iterm getBBox]]
        lassign [hang_clock_pin $input $location $taps [expr {$target - $delay}] $side] net arrival distance
        lappend hung [format "%-48s %-32s %s target %6.1f ps, tap to pin %5.1f ps, net %6.1f ps, %5.1f um" \
            $pin [$net getName] [dict get {min FF max SS} $side] $target $delay $arrival $distance]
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

foreach corner {slow fast} {
    puts [format "before repair %-6s setup WNS %8.1f ps  hold WNS %8.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

repair_timing -setup
repair_timing -hold -hold_margin 6 -max_buffer_percent 40

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Balance on global-route parasitics
# ----------------------------------------------------------------------------

# On global-route parasitics the top's tree came out 230 ps slower than on the
# placement estimate, and the slices' spine only 37 ps slower (run r13), so
# the leaves and the spine are balanced again on a global route here. The
# route stage repairs on its own global route after that.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion
estimate_parasitics -global_routing

proc slice_lag {} {
    set registers [lmap inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        $inst getName
    }]
    set register_mean [mean [lmap name $registers { clock_arrival $name/CLK max }]]
    return [expr {[mean [lmap pin $::spine_ends { clock_arrival $pin max }]] + $::slice_insertion - $register_mean}]
}
puts [format "global route: slices against the top's registers %+.1f ps" [slice_lag]]

lassign [balance_leaves clock_leaf_route BUFx4_ASAP7_75t_$vt_primary 22.0 15.0 90] leaf_target leaf_count leaf_buffers
estimate_parasitics -placement
global_route -allow_congestion
estimate_parasitics -global_routing
set lag [slice_lag]

# Only an early spine is corrected: a chain goes ahead of its first buffer.
set spine_route 0
if {$lag < -15.0} {
    set input [[$block findInst clock_spine_0] findITerm A]
    lassign [[$input getInst] getLocation] x y
    set spine_route [expr {int(round(-$lag / 30.0))}]
    for {set k 0} {$k < $spine_route} {incr k} {
        set upstream [$input getNet]
        set inst [odb::dbInst_create $block $spine_master clock_spine_route_$k]
        set output [odb::dbNet_create $block clock_spine_route_$k]
        $output setSigType CLOCK
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $input disconnect
        [$inst findITerm A] connect $upstream
        [$inst findITerm Y] connect $output
        $input connect $output
    }
}
detailed_placement
check_placement -verbose
puts [format "global-route balance: leaves to %.1f ps, %d leaves, %d buffers, slices %+.1f ps, %d spine buffers" \
    $leaf_target $leaf_count $leaf_buffers $lag $spine_route]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set report [open $reports/5_cts.rpt w]
foreach corner {slow fast} {
    puts $report [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# Clock arrivals across the hierarchy at SS, slices at their pin plus the
# insertion delay taken from the view
set register_arrivals [lmap name $registers { clock_arrival $name/CLK max }]
set register_mean [mean $register_arrivals]
set low  [tcl::mathfunc::min {*}$register_arrivals]
set high [tcl::mathfunc::max {*}$register_arrivals]
puts $report [format "registers %d, SS arrival %.1f to %.1f ps, mean %.1f ps" \
    [llength $registers] $low $high $register_mean]
foreach entry $block_clocks {
    set iterm [lindex $entry 0]
    set inst [$iterm getInst]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    set arrival [clock_arrival $pin max]
    if {[[$inst getMaster] getName] eq "rsm_slice"} {
        set arrival [expr {$arrival + $slice_insertion}]
    }
    set low  [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    puts $report [format "%-48s SS %6.1f ps, %+6.1f ps from the mean" $pin $arrival [expr {$arrival - $register_mean}]]
}
puts $report [format "hierarchy skew at SS %.1f ps (%.1f to %.1f ps)" [expr {$high - $low}] $low $high]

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
close $report

set file [open $reports/5_cts_block_clocks.rpt w]
puts $file [join $hung \n]
puts $file [join $gate_moves \n]
close $file

report_clock_skew -setup > $reports/5_cts_skew.rpt
report_clock_latency > $reports/5_cts_latency.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/5_cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/5_cts_hold.rpt
puts [exec cat $reports/5_cts_block_clocks.rpt $reports/5_cts.rpt]

write_db $design_dir/5_cts.odb
stage_done cts
