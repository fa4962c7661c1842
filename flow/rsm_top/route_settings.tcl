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
