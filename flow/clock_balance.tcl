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

        set inst [$block findInst $name]
        set clock_pin [$inst findITerm CLK]
        lassign [$inst getLocation] x y
        for {set k 0} {$k < $count} {incr k} {
            set net [$clock_pin getNet]
            set delay [odb::dbInst_create $block $master clock_balance_${index}_$k]
            set out [odb::dbNet_create $block clock_balance_${index}_$k]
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
