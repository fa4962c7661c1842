# ============================================================================
# scan_stitch.tcl: scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# Replaces every DFFHQN by the SDFH of its own drive and Vt flavour, except
# instances whose names match a pattern of the list given. The
# masters differ in their pins, so each instance is rebuilt under its old name
# on its old nets. SE and SI stay open until scan_enable_tree and scan_stitch
# join them after placement, which keeps the placer's own buffering off the
# enable. Returns the count.
proc scan_swap {{plain {}}} {
    set block [ord::get_db_block]
    set db    [ord::get_db]

    set swapped 0
    foreach inst [$block getInsts] {
        set old_master [$inst getMaster]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$old_master getName] -> drive flavour]} continue
        set keep 0
        foreach pattern $plain {
            if {[string match $pattern [$inst getName]]} { set keep 1 }
        }
        if {$keep} continue
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} { error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavour" }

        set name   [$inst getName]
        set status [$inst getPlacementStatus]
        set orient [$inst getOrient]
        lassign [$inst getLocation] x y
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $master $name]
        $scan setOrient $orient
        $scan setLocation $x $y
        $scan setPlacementStatus $status
        dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
        incr swapped
    }
    return $swapped
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Scan flops in one path through the block, from the given point. Flops on
# one clock net stay together, since a hop between two branches of the tree
# meets their skew and needs hold buffers. The path takes the clock net whose
# flops centre nearest, then walks its flops nearest first.
proc scan_order {start} {
    set block [ord::get_db_block]
    set groups {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {![$inst isPlaced]} { error "scan_order: [$inst getName] is not placed" }
        set box [$inst getBBox]
        dict lappend groups [[$inst findITerm CLK] getNet] [list [$box xMin] [$box yMin] $inst]
    }

    set centres {}
    dict for {net members} $groups {
        set count [llength $members]
        dict set centres $net [list \
            [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / $count}] \
            [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / $count}]]
    }

    lassign $start x y
    set order {}
    while {[dict size $centres]} {
        set best ""
        dict for {net centre} $centres {
            set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
        }
        set net [lindex $best 1]
        dict unset centres $net

        set members [dict get $groups $net]
        while {[llength $members]} {
            set nearest 0
            set least ""
            set index 0
            foreach member $members {
                set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
                if {$least eq "" || $distance < $least} {
                    set least $distance
                    set nearest $index
                }
                incr index
            }
            lassign [lindex $members $nearest] x y inst
            lappend order $inst
            set members [lreplace $members $nearest $nearest]
        }
    }
    return $order
}

proc pin_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_distance {inst location} {
    set box [$inst getBBox]
    expr {abs([$box xMin] - [lindex $location 0]) + abs([$box yMin] - [lindex $location 1])}
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Cuts the path into one chain for each pair of ports, equal in length to a
# flop, and threads each chain from its input port through SI and QN to the
# buffer that drives its output port. That buffer was fed by a tie cell,
# which is removed once it drives nothing. Chains that stand already are
# taken apart first, so the flops can be stitched again once the clock tree
# is built. With loops set, every chain runs the whole path out and back
# instead, so that both its ends lie beside the ports. Returns the chain
# lengths.
proc scan_stitch {input_ports output_ports {loops 0}} {
    set block [ord::get_db_block]
    set count [llength $input_ports]
    if {[llength $output_ports] != $count} { error "scan_stitch: ports do not pair up" }
    set start [$block findBTerm [lindex $input_ports 0]]
    if {$start eq "NULL"} { error "scan_stitch: no port [lindex $input_ports 0]" }
    set flops [scan_order [pin_location $start]]

    # Old links, and the buffers that serve them alone. Those are removed by
    # the resizer: destroyed in the database after the clock tree was built,
    # they left a stale pin that stopped it later (ORD-2018).
    set buffers {}
    foreach flop $flops {
        set net [[$flop findITerm SI] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [llength [$net getBTerms]]} break
            set inst [$driver getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} break
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                set load [[[$iterm getInst] getMaster] getName]
                if {$pin ne "SI" && ![string match BUF* $load]} { set inst "" }
            }
            if {$inst eq ""} break
            dict set buffers [$inst getName] 1
            set net [[$inst findITerm A] getNet]
        }
    }
    if {[dict size $buffers]} { remove_buffers {*}[dict keys $buffers] }
    foreach flop $flops {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
    }

    # Pieces of the path for loops: runs of flops on one clock net, at most
    # 32 long, so that a chain leaves a clock net about once a piece
    set pieces {}
    set piece {}
    set clock ""
    foreach flop $flops {
        set net [[$flop findITerm CLK] getNet]
        if {[llength $piece] && ($net ne $clock || [llength $piece] >= 32)} {
            lappend pieces $piece
            set piece {}
        }
        set clock $net
        lappend piece $flop
    }
    if {[llength $piece]} { lappend pieces $piece }

    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set input  [$block findBTerm [lindex $input_ports $chain]]
        set output [$block findBTerm [lindex $output_ports $chain]]
        if {$input eq "NULL" || $output eq "NULL"} { error "scan_stitch: chain $chain has no port" }

        if {$loops} {
            # Out on every 2n-th piece from piece k, back on those from
            # piece 2n-1-k
            set step [expr {2 * $count}]
            set out  {}
            set back {}
            for {set i $chain} {$i < [llength $pieces]} {incr i $step} { lappend out {*}[lindex $pieces $i] }
            for {set i [expr {$step - 1 - $chain}]} {$i < [llength $pieces]} {incr i $step} { lappend back {*}[lindex $pieces $i] }
            set links [concat $out [lreverse $back]]
        } else {
            set first [expr {$chain * [llength $flops] / $count}]
            set last  [expr {($chain + 1) * [llength $flops] / $count - 1}]
            set links [lrange $flops $first $last]
        }

        # Start at whichever end lies nearer the ports
        set here [pin_location $input]
        set there [pin_location $output]
        if {[inst_distance [lindex $links end] $here] + [inst_distance [lindex $links 0] $there] <
            [inst_distance [lindex $links 0] $here] + [inst_distance [lindex $links end] $there]} {
            set links [lreverse $links]
        }

        # Serial path
        set net [$input getNet]
        if {$net eq "NULL"} { error "scan_stitch: [$input getName] has no net" }
        foreach flop $links {
            [$flop findITerm SI] connect $net
            set qn [$flop findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
                $qn connect $net
            }
        }

        # Output buffer, off its tie cell
        set driver [[$output getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "scan_stitch: [$output getName] is not driven by a buffer"
        }
        set feed [[[$driver getInst] findITerm A] getNet]
        [[$driver getInst] findITerm A] connect $net
        if {$feed ne "NULL" && [llength [$feed getITerms]] == 1} {
            set tie [[$feed getFirstOutput] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $feed
            }
        }
        lappend lengths [llength $links]
    }

    return $lengths
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The resizer buffers a net of several thousand loads as a long daisy chain
# (2.2 ns at SS), so the enable gets a tree of its own. It takes the port's
# loads, behind any buffers that placement put there, and the open SE pins of
# the scan flops. Loads are split in halves across their longer side until a
# group has at most fanout pins, and each group gets a buffer at its centre.
# Level k uses buffer k of the list, or the last one, and a last buffer
# stands at the port. Returns the buffers of each level.
proc split_loads {loads fanout} {
    if {[llength $loads] <= $fanout} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
           [split_loads [lrange $sorted $half end] $fanout]
}

proc scan_enable_tree {enable_port fanout buffers} {
    set block [ord::get_db_block]
    set port  [$block findBTerm $enable_port]
    set root  [$port getNet]

    # Sinks, through the buffers already there
    set pins {}
    set old_buffers {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend old_buffers $inst
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend pins $iterm
            }
        }
    }
    foreach inst $old_buffers {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$net ne $root} { odb::dbNet_destroy $net }
    }
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm SE]
        if {[$pin getNet] eq "NULL"} { lappend pins $pin }
    }

    set loads {}
    foreach iterm $pins {
        set box [[$iterm getInst] getBBox]
        lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }

    set level 0
    set counts {}
    while {[llength $loads] > $fanout} {
        set master [[ord::get_db] findMaster [lindex $buffers [expr {min($level, [llength $buffers] - 1)}]]]
        set next {}
        set index 0
        foreach group [split_loads $loads $fanout] {
            set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
            set name "scan_enable_${level}_$index"
            set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$index]
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block $name]
            [$buffer findITerm Y] connect $net
            foreach load $group { [lindex $load 2] connect $net }
            [$buffer findITerm A] connect $root
            lappend next [list $x $y [$buffer findITerm A]]
            incr index
        }
        lappend counts $index
        set loads $next
        incr level
    }

    # Root buffer at the port
    set master [[ord::get_db] findMaster [lindex $buffers end]]
    lassign [pin_location $port] x y
    set core [$block getCoreArea]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set buffer [odb::dbInst_create $block $master scan_enable_buffer_root]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_enable_root]
    [$buffer findITerm Y] connect $net
    foreach load $loads { [lindex $load 2] connect $net }
    [$buffer findITerm A] connect $root
    lappend counts 1
    return $counts
}
