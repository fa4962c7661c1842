# ============================================================================
# cts.tcl: slice clock tree, bank clocks and timing repair
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan_stitch.tcl]
source [file join [file dirname [info script]] .. clock_balance.tcl]

set design_dir $::env(DESIGN_DIR)
set reports    $::env(REPORTS_DIR)

load_stage $design_dir/4_place.odb {slow fast}
read_flow_sdc $::env(SDC_FILE)
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the banks on a macro tree of their own, clocked
# well ahead of the registers around them. They are taken off the clock net
# here and joined to the nearest leaf of the register tree once it is built.
set bank_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend bank_clocks [list $pin [$pin getNet]]
    $pin disconnect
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
# Leaf balance
# ----------------------------------------------------------------------------

# The tree builder left the registers' arrivals 75 ps apart at SS on the
# placement estimate (run r16): the free tree and two line buffers' gated
# trees came 20 to 30 ps ahead of the held words, the banks' data registers
# and the banks. Stray registers on inner buffers are moved down to a leaf,
# and each leaf more than 8 ps ahead of the 90th percentile gets BUFx4
# delays ahead of its buffer. Late leaves stay, so the insertion delay keeps
# its maximum.
estimate_parasitics -placement
puts "stray registers moved to leaves: [rehang_stray_registers]"
estimate_parasitics -placement
lassign [balance_leaves slice_leaf BUFx4_ASAP7_75t_$vt_primary 20.0 8.0 90] leaf_target leaf_count leaf_buffers
puts [format "leaf balance: target %.1f ps, %d leaves, %d buffers" $leaf_target $leaf_count $leaf_buffers]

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
# at the functional period is no real path: the clock gates sit 240 ps ahead
# of the registers in the tree and would need the enable within 100 ps.
set_false_path -setup -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Banks onto the register tree
# ----------------------------------------------------------------------------

# Each bank gets a clock buffer of its own beside its clock pin, fed from the
# net of the register tree whose slow-corner arrival, plus the delay to the
# bank's pin, best matches that of the registers that drive the bank's
# inputs. A bank clocked at its drivers' latency
# needs about one hold buffer an input, against four on the nearest leaf. On a
# shared leaf (run r09) two banks came 50 ps late with 84 to 91 ps of clock
# slew at SS; their own buffer keeps the leaf's load and the pin's slew small.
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
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend pending $output }
        }
    }
    return $nets
}

proc launch_registers {bank} {
    set registers {}
    set pending {}
    foreach iterm [$bank getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [list [$iterm getNet] 0] }
    }
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net depth
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            dict set registers [$inst getName] 1
        } elseif {$depth < 3} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [list [$iterm getNet] [expr {$depth + 1}]] }
            }
        }
    }
    return [dict keys $registers]
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set dbu [$block getDbUnitsPerMicron]
set bank_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_$vt_primary]

# The tree net for one bank: the slow-corner arrival at the net's driver plus
# the delay from there to the bank's pin, against the target, and 0.5 ps for
# each um from the driver to the bank's pin.
proc pick_tree_net {root x y target delay} {
    set best ""
    foreach net [tree_nets $root] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
        set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($::dbu)}]
        set cost [expr {abs($arrival + $delay - $target) + 0.5 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $arrival $distance] }
    }
    if {$best eq ""} { error "cts.tcl: no tree net below [$root getName]" }
    return [lrange $best 1 end]
}

# First pass: each bank gets its buffer, on a net picked with an assumed
# 60 ps from the net's driver to the bank's pin (a BUFx4 took 65 ps at SS in
# the first trial).
set bank_hookups {}
set bank_index 0
foreach entry $bank_clocks {
    lassign $entry pin root
    set bank [$pin getInst]
    set arrivals [lmap name [launch_registers $bank] { get_property [get_pins $name/CLK] arrival_max_rise }]
    if {![llength $arrivals]} { error "cts.tcl: no register drives [$bank getName]" }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    lassign [centre [$pin getBBox]] x y
    lassign [pick_tree_net $root $x $y $target 60.0] net arrival distance

    # The buffer stands just outside the bank's halo, level with the clock
    # pin; detailed placement below puts it on a legal site.
    set bank_box [$bank getBBox]
    set halo [expr {round(($slice_bank_halo + 0.5) * $dbu)}]
    if {$x < ([$bank_box xMin] + [$bank_box xMax]) / 2} {
        set buffer_x [expr {[$bank_box xMin] - $halo - [$bank_buffer getWidth]}]
    } else {
        set buffer_x [expr {[$bank_box xMax] + $halo}]
    }
    set buffer [odb::dbInst_create $block $bank_buffer bank_clock_buffer_$bank_index]
    set bank_net [odb::dbNet_create $block bank_clock_$bank_index]
    $bank_net setSigType CLOCK
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $bank_net
    $pin connect $bank_net
    lappend bank_hookups [list $pin $root $buffer $target $x $y]
    incr bank_index
}

# Second pass: the delay from the net's driver to the pin is measured, and
# each buffer is moved to the net that this delay calls for.
estimate_parasitics -placement
foreach hookup $bank_hookups {
    lassign $hookup pin root buffer target x y
    set bank [$pin getInst]
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    set driver [[$old_net getFirstOutput] getInst]
    set pin_arrival [get_property [get_pins "[$bank getName]/clk"] arrival_max_rise]
    set delay [expr {$pin_arrival - [get_property [get_pins [$driver getName]/Y] arrival_max_rise]}]
    lassign [pick_tree_net $root $x $y $target $delay] net arrival distance
    if {$net ne $old_net} {
        $input disconnect
        $input connect $net
    }
    puts [format "bank clock %-36s on %-36s drivers at %6.1f ps, net at %6.1f ps, %5.1f ps to the pin, %5.1f um" \
        [$bank getName] [$net getName] $target $arrival $delay $distance]
}

# ----------------------------------------------------------------------------
# Scan chains again
# ----------------------------------------------------------------------------

# Stitched again on the tree's leaf nets, so that a chain leaves a leaf
# cluster only once and few shift paths see the skew between two leaves.
estimate_parasitics -placement
set scan_lengths [scan_stitch {scan_in[0] scan_in[1] scan_in[2]} {scan_out[0] scan_out[1] scan_out[2]}]
puts "scan chains $scan_lengths"
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

report_clock_skew -setup > $reports/5_cts_skew_pre.rpt
foreach corner {slow fast} {
    puts [format "before repair %-6s setup WNS %8.1f ps  hold WNS %8.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

repair_timing -setup

# The banks' inputs alone take about 5,000 hold buffers, and the stock cap of
# 20% of the instances stopped repair (RSZ-0060) at 8,235.
repair_timing -hold -hold_margin 6 -max_buffer_percent 30

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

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
lassign [slice_utilization_figures] cell_area tap_area free_area
puts $report [format "cell area %.1f um2 (taps %.1f), utilization %.1f%%" \
    $cell_area $tap_area [expr {100 * $cell_area / $free_area}]]

foreach entry $bank_clocks {
    set pin [get_pins "[[[lindex $entry 0] getInst] getName]/clk"]
    puts $report [format "bank clock %-36s slow arrival %6.1f ps, slew %5.1f ps" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
close $report

report_clock_skew -setup > $reports/5_cts_skew.rpt
report_clock_latency > $reports/5_cts_latency.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/5_cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/5_cts_hold.rpt
report_design_area
puts [exec cat $reports/5_cts.rpt]

write_db $design_dir/5_cts.odb
stage_done cts
