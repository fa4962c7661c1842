# ============================================================================
# clock_balance.tcl: delay ahead of early clock-gate branches
# ============================================================================

# The tree builder balances the branches behind clock gates only coarsely
# against the free register tree: on the slice's global-route parasitics the
# output registers' gated branch came 54 ps ahead of the registers that feed
# it (run r10). balance_gated_branches measures, at the slow corner and with
# the parasitics loaded, the mean clock arrival at the registers behind each
# clock gate and at the free registers, and puts a chain of buffers ahead of
# the clock pin of each gate whose registers come early by more than the
# tolerance. Branches that come late are reported, not changed.
#
#   balance_gated_branches GATE_PATTERN BUFFER STEP_PS TOLERANCE_PS
#
# STEP_PS is the delay assumed for one buffer. The result is a list of
# {gate early_ps buffers} for the gates changed.

proc mean_of {values} {
    if {![llength $values]} { return 0.0 }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc gated_arrivals {gate_pattern} {
    set branches {}
    set gated {}
    foreach gate [get_cells -hierarchical $gate_pattern] {
        set name [get_full_name $gate]
        set arrivals {}
        foreach sink [get_fanout -from [get_pins $name/GCLK] -flat -endpoints_only] {
            if {[get_property $sink direction] ne "input"} continue
            lappend arrivals [get_property $sink arrival_max_rise]
            dict set gated [get_full_name $sink] 1
        }
        dict set branches $name $arrivals
    }
    set free {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[dict exists $gated [get_full_name $pin]]} continue
        lappend free [get_property $pin arrival_max_rise]
    }
    return [list $branches $free]
}

proc balance_gated_branches {gate_pattern buffer step tolerance} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    if {$master eq "NULL"} { error "clock_balance: no master $buffer" }

    lassign [gated_arrivals $gate_pattern] branches free
    set target [mean_of $free]
    puts [format "clock balance: %d free registers, mean arrival %.1f ps" [llength $free] $target]

    set changed {}
    set index 0
    dict for {name arrivals} $branches {
        if {![llength $arrivals]} continue
        set early [expr {$target - [mean_of $arrivals]}]
        set count [expr {$early > $tolerance ? int(round($early / double($step))) : 0}]
        puts [format "clock balance: %-50s %5d registers, %+6.1f ps from the mean, %d buffers" \
            $name [llength $arrivals] [expr {-$early}] $count]
        if {!$count} continue

        # The database keeps the brackets of a generate scope escaped, so
        # the timing name does not find the instance there.
        set inst [sta::sta_to_db_inst [get_cells $name]]
        set clock_pin [$inst findITerm CLK]
        lassign [$inst getLocation] x y
        for {set k 0} {$k < $count} {incr k} {
            set net [$clock_pin getNet]
            set delay [odb::dbInst_create $block $master clock_balance_${index}_$k]
            set out [odb::dbNet_create $block clock_balance_${index}_$k]
            if {$delay eq "NULL" || $out eq "NULL"} { error "clock_balance: clock_balance_${index}_$k exists" }
            $out setSigType CLOCK
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            $clock_pin disconnect
            [$delay findITerm A] connect $net
            [$delay findITerm Y] connect $out
            $clock_pin connect $out
        }
        lappend changed [list $name $early $count]
        incr index
    }
    return $changed
}

# ----------------------------------------------------------------------------
# Leaf nets
# ----------------------------------------------------------------------------

# balance_leaves evens out the leaf nets of a tree that the tree builder
# left apart. The registers of each leaf net are given their mean arrival at
# the slow corner, and every leaf whose mean lies more than the tolerance
# ahead of the given percentile of all registers gets a chain of buffers
# ahead of its driver's clock input. Later leaves are left as they are.
#
#   balance_leaves PREFIX BUFFER STEP_PS TOLERANCE_PS PERCENTILE
#
# PREFIX names the new buffers and nets, and must differ between calls.
# The result is {target leaves buffers}.

proc balance_leaves {prefix buffer step tolerance percentile} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    if {$master eq "NULL"} { error "clock_balance: no master $buffer" }

    set leaves {}
    set leaf_nets {}
    set arrivals {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        dict lappend leaves [$net getName] $arrival
        dict set leaf_nets [$net getName] $net
        lappend arrivals $arrival
    }
    set arrivals [lsort -real $arrivals]
    set target [lindex $arrivals [expr {int($percentile / 100.0 * ([llength $arrivals] - 1))}]]

    set changed 0
    set added 0
    dict for {name values} $leaves {
        set early [expr {$target - [mean_of $values]}]
        if {$early <= $tolerance} continue
        set net [dict get $leaf_nets $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set input ""
        foreach pin {A CLK} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} { set input $iterm; break }
        }
        if {$input eq ""} continue
        set count [expr {int(round($early / double($step)))}]
        if {!$count} continue
        lassign [$inst getLocation] x y
        for {set k 0} {$k < $count} {incr k} {
            set upstream [$input getNet]
            set delay [odb::dbInst_create $block $master ${prefix}_${changed}_$k]
            set out [odb::dbNet_create $block ${prefix}_${changed}_$k]
            if {$delay eq "NULL" || $out eq "NULL"} { error "clock_balance: ${prefix}_${changed}_$k exists" }
            $out setSigType CLOCK
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            $input disconnect
            [$delay findITerm A] connect $upstream
            [$delay findITerm Y] connect $out
            $input connect $out
        }
        incr changed
        incr added $count
    }
    return [list $target $changed $added]
}

# ----------------------------------------------------------------------------
# Block views
# ----------------------------------------------------------------------------

# Minimum and maximum clock tree path of core_clk in a block's Liberty view
proc clock_tree_path {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -indices {pin\s*\(\s*"?core_clk"?\s*\)} $text found]} {
        error "clock_balance: no core_clk pin in $file"
    }
    set start [lindex $found 1]
    set body [string range $text $start end]
    if {![regexp -indices {\n\s*pin\s*\(} $body next]} {
        error "clock_balance: core_clk is the last pin in $file"
    }
    set body [string range $body 0 [lindex $next 0]]
    set path {}
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $side]
        if {![regexp $pattern $body -> value]} {
            error "clock_balance: no ${side}_clock_tree_path on core_clk in $file"
        }
        dict set path $side $value
    }
    return $path
}

# ----------------------------------------------------------------------------
# Stray registers
# ----------------------------------------------------------------------------

# The tree builder hangs a few registers on the output of an inner tree
# buffer, where they come 30 to 40 ps ahead of the leaves below it (slice,
# run r16). Each such register is moved to the nearest leaf net below that
# buffer, so that it has the leaves' depth. A leaf net drives registers only.
# The result is the number of registers moved.

proc clock_leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set inner 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend pending $output
            set inner 1
        }
        if {!$inner} { lappend leaves $net }
    }
    return $leaves
}

proc rehang_stray_registers {} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        if {$net eq "NULL"} continue
        set leaves [clock_leaf_nets $net]
        if {[llength $leaves] == 1 && [lindex $leaves 0] eq $net} continue

        lassign [$inst getLocation] x y
        set best ""
        foreach leaf $leaves {
            if {$leaf eq $net} continue
            lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
        }
        if {$best eq ""} continue
        $clock_pin disconnect
        $clock_pin connect [lindex $best 1]
        incr moved
    }
    return $moved
}
