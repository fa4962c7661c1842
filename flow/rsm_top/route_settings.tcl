# ============================================================================
# route_settings.tcl: what the top's global route and repair stages share
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. clock_balance.tcl]

set design_dir $::env(DESIGN_DIR)
set reports    $::env(REPORTS_DIR)

# Layers and capacity, the same in the global route of the repair stages and
# of the detailed routing stage. At a capacity reduction of 0.25 on every
# layer the strip between the slices and the FIFO lanes filled its
# horizontal tracks, and the router took the arbiter's and egress buffer 1's
# clock nets 50 um round the lanes: their leaves came 118 to 154 ps later
# than estimated at the tree stage. At 0.10 the largest difference was
# 72 ps and no clock net went round (record of run r20).
set top_layer_adjustment 0.10
proc set_top_route_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 $::top_layer_adjustment
}

# Margins of the route stage's repairs on the global route, against the
# extracted detailed route (route.tcl, route_hold.tcl): setup at SS in ps,
# hold in ps, and the longest signal wire in um. In run r29 hold at FF went
# from +6.1 ps on the global route to -0.6 ps extracted, and setup at SS
# from +4.3 to -20.5 ps (route.tcl).
set route_setup_margin 20
set route_hold_margin  8
set route_wire_length  100

# The top with both corners, its blocks' views and the functional SDC
proc load_top {database} {
    read_kit {slow fast}
    foreach {corner view} {slow ss fast ff} {
        read_liberty -corner $corner $::env(SERDES_VIEWS)/serdes_rx_$view.lib
        read_liberty -corner $corner $::env(SLICE_VIEWS)/rsm_slice_$view.lib
        read_liberty -corner $corner $::lib_dir/fakeregfile_64x64.lib
    }
    read_db $database
    set_flow_rc
    set_top_route_layers
    set ::clock_tree_built 1
    read_top_sdc
    set_dont_use $::dont_use_cells
}

# The SDC counts the port budgets from the register whose clock arrival is
# nearest the mean when it is read, as sign-off does on its parasitics. Read
# on a database without parasitics, it took a register that arrived 78 ps
# after the mean on the global route, and the 512 output registers behind
# eg_ready failed by up to 49 ps against that reference (run r21). The SDC
# is therefore read again whenever new parasitics are in place.
proc read_top_sdc {} {
    array unset ::clock_arrival::chosen
    read_flow_sdc $::env(SDC_FILE)
    # Shift-mode enable, no setup path at the functional period (see cts.tcl)
    set_false_path -setup -from [get_ports scan_en]
    set names [array names ::clock_arrival::chosen]
    if {[llength $names] != 1} { error "read_top_sdc: expected one port reference register, found [llength $names]" }
    return [lindex [split [lindex $names 0] ,] 1]
}

proc timing_line {label} {
    set line $label
    foreach corner {slow fast} {
        append line [format "\n  %-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    return $line
}

# The slices' registers (slice pin plus the view's insertion at SS) against
# the mean of the top's registers
proc slice_lag {} {
    set path [clock_tree_path $::env(SLICE_VIEWS)/rsm_slice_ss.lib]
    set insertion [expr {([dict get $path min] + [dict get $path max]) / 2.0}]
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        }
    }
    set slices [mean_of [lmap pin [get_pins u_slice*/core_clk] { get_property $pin arrival_max_rise }]]
    return [expr {$slices + $insertion - [mean_of $arrivals]}]
}

# ----------------------------------------------------------------------------
# Clock and block-net edits of the route and repair stages
# ----------------------------------------------------------------------------

# Each proc edits the top in the session's database, writes what it did to
# the open report channel and returns the number of cells that it added.

proc sta_pin {iterm} {
    return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# insert_buffer with -load_pins legalizes the new buffer through the
# detailed placer, which stops the tool (signal 8 in pointOffMacro) until it
# has run once in the session. On the legal placement here it moves no cell.
proc ready_load_pin_buffers {} {
    if {[info exists ::load_pin_buffers_ready]} return
    detailed_placement
    set ::load_pin_buffers_ready 1
}

# Clock repeaters. The tree builder left some clusters far from their
# driver: in run r27 one level-2 buffer drove three leaf buffers 120 to
# 136 um away, whose inputs then saw 141 ps of slew at SS and 44 ps of wire,
# and the registers below them (the reset pin's register, the first register
# of a scan chain) came 55 ps after the mean of the port registers. Each
# clock net whose cell sinks lie over 40 um from the driver and see more
# than 60 ps at SS gets a BUFx12 for those sinks, half way from the driver
# to their centre. Only buffer and inverter sinks count. A first try that
# also took the FIFO lanes' clock pins (slow for their own capacitance, not
# for distance) delayed the lanes and left hold at FF 22.5 ps short on about
# 1,500 paths into them (record of run r28); on the global route, a
# repeater ahead of the reset pin's register alone, 55 um from its leaf
# buffer, made it later still and hold at FF from that pin -37.4 ps. The
# distribution that the tree stage builds (trunk, riser, spines, taps and
# their delays, named clock_*) has its own repeaters and is left alone: on
# the global route of run r29's first route stage a repeater on the riser's
# last net took six north taps 20 ps later than the trims had set them.
proc clock_repeaters {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set repeaters {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || [string match clock_* [[$driver getInst] getName]]} continue
        lassign [[$driver getInst] getLocation] dx dy
        set sinks {}
        set sx 0.0
        set sy 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
            set pin [sta_pin $iterm]
            if {$pin eq ""} continue
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
            if {$distance > 40.0 && [get_property $pin slew_max] > 60.0} {
                lappend sinks $pin
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
        }
        if {![llength $sinks]} continue
        set n [llength $sinks]
        set x [expr {($dx + $sx / $n) / 2.0 / $dbu}]
        set y [expr {($dy + $sy / $n) / 2.0 / $dbu}]
        set name clock_repeater_[llength $repeaters]
        ready_load_pin_buffers
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_$::vt_primary -net [get_nets [$net getName]] \
            -load_pins $sinks -location [list $x $y] -buffer_name $name -net_name ${name}_net
        lappend repeaters [format "%s: %d sinks of %s at %.1f, %.1f um" $name $n [$net getName] $x $y]
    }
    puts $report "clock repeaters [llength $repeaters]"
    foreach line $repeaters { puts $report "  $line" }
    return [llength $repeaters]
}

# Skew delays. The tree centres the top's regions on the slices' latest
# registers, and a few of its sinks came early: in run r27 the flat spread
# at SS was 103.1 ps, from 40 registers of egress buffer 0's control and the
# scan stage and three FIFO lanes (790.4 to 799 ps) to slice 1's latest
# register (893.5 ps), while the top's registers from the first percentile
# up arrived from 800 ps. The slices' own arrivals cannot be read at the
# top: the slice pin plus the view's largest insertion gave 870.4 ps at SS,
# 23 ps short of the flat figure. Register and FIFO lane clock pins that
# arrive before the first percentile of the top's registers therefore get a
# BUFx12 beside their driver, of the tree's own size: a first try with BUFx4
# gave two FIFO lanes' clock pins 336 ps of slew at SS. A pin qualifies
# only when it is more than skew_delay_depth before the first percentile:
# the buffer adds about 20 ps, so a pin less early ends later than the
# percentile by more than it was early. On the global route of run r29's
# first route stage, with the top's registers from 875.5 ps and the first
# percentile at 879.3 ps, thirteen delays on the arbiter's gated leaves
# took setup at SS from -69.9 to -128.7 ps and hold at FF from +0.3 to
# -29.9 ps (TNS -8,460 ps).
set skew_delay_depth 10.0
proc skew_delays {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set arrivals {}
    foreach inst [$block getInsts] {
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        }
    }
    set arrivals [lsort -real $arrivals]
    set percentile [lindex $arrivals [expr {int([llength $arrivals] * 0.01)}]]
    set floor [expr {$percentile - $::skew_delay_depth}]
    set delays {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set early {}
        set lanes {}
        set early_lane 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] ? [$master getName] eq "rsm_slice" : ![regexp {^(SDF|DFF)} [$master getName]]} continue
            set pin [sta_pin $iterm]
            if {$pin eq ""} continue
            set is_early [expr {[get_property $pin arrival_max_rise] < $floor}]
            if {[$master isBlock]} {
                lappend lanes $pin
                if {$is_early} { set early_lane 1 }
            } elseif {$is_early} {
                lappend early $pin
            }
        }
        # The FIFO lanes' clock pins on one driver move together: run r28
        # delayed lane 0's pins alone, and lane 1, left lighter on the same
        # driver, came 14 ps earlier than before and set the flat spread.
        if {$early_lane} { set early [concat $early $lanes] }
        if {$driver eq "" || ![llength $early]} continue
        lassign [[$driver getInst] getLocation] x y
        set name clock_skew_delay_[llength $delays]
        ready_load_pin_buffers
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_$::vt_primary -net [get_nets [$net getName]] -load_pins $early \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
        lappend delays [format "%s: %d sinks of %s" $name [llength $early] [$net getName]]
    }
    puts $report [format "top registers %d, first percentile %.1f ps at SS (earliest %.1f ps), delays below %.1f ps: %d" \
        [llength $arrivals] $percentile [lindex $arrivals 0] $floor [llength $delays]]
    foreach line $delays { puts $report "  $line" }
    return [llength $delays]
}

# Block-driven nets. The resizer leaves nets that a block drives: on 11 of
# them the slice's output driver gave the top's loads up to 329 ps of slew
# at SS (run r27). Each net that a block drives and on which a load sees
# more than 300 ps at SS gets a BUFx4 at the block's pin.
proc block_net_buffers {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffered {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set driver ""
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            set pin [sta_pin $iterm]
            if {$pin ne ""} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
        }
        if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock] || $worst <= 300.0} continue
        set box [$driver getBBox]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_$::vt_primary -net [get_nets [$net getName]] \
            -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
            -buffer_name block_buffer -net_name block_buffered
        lappend buffered [format "%s (%.1f ps)" [$net getName] $worst]
    }
    puts $report "block output nets buffered [llength $buffered]"
    foreach line $buffered { puts $report "  $line" }
    return [llength $buffered]
}
