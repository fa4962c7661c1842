# ============================================================================
# check_floorplan.tcl: slice floorplan, layer and scan targets
# ============================================================================

# Arguments come in CHECK_FLOORPLAN_ARGS, since openroad takes none after
# its script: -db FILE, -noscan (chains not yet expected) and -final (no
# cell is still to be added, as after routing).
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common.tcl

set database ""
set expect_scan 1
set stage place
set args [expr {[info exists ::env(CHECK_FLOORPLAN_ARGS)] ? $::env(CHECK_FLOORPLAN_ARGS) : ""}]
while {[llength $args]} {
    set args [lassign $args option]
    switch -- $option {
        -db     { set args [lassign $args database] }
        -noscan { set expect_scan 0 }
        -final  { set stage final }
        default { puts "check_floorplan: unknown option $option"; exit 2 }
    }
}
if {$database eq "" || ![file exists $database]} {
    puts "check_floorplan: no database '$database'"
    exit 2
}

read_kit {}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set failures 0
proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}
proc pass {message} {
    puts "pass  $message"
}
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# ----------------------------------------------------------------------------
# Banks and stacks
# ----------------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        fail "macro [$inst getName] is not a bank"
        continue
    }
    dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    fail "banks found: [lsort -integer [dict keys $banks]], expected 0 to 7"
}

set stack_x {}
dict for {index inst} $banks {
    set stack    [expr {$index / 2}]
    set expected [lindex $slice_stack_orients $stack]
    set name     "bank $index (stack [string index ABCD $stack])"
    if {[$inst getOrient] ne $expected} {
        fail "$name is [$inst getOrient], expected $expected"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], expected fixed"
    }
    dict lappend stack_x $stack [[$inst getBBox] xMin]
}
dict for {stack xs} $stack_x {
    if {[llength [lsort -unique $xs]] != 1} { fail "stack [string index ABCD $stack] is not one column" }
}
set columns [lmap stack {0 1 2 3} { lindex [dict get $stack_x $stack] 0 }]
if {$columns ne [lsort -integer $columns]} { fail "stacks are not A to D from west to east" }
if {!$failures} { pass "banks in stacks A to D, oriented $slice_stack_orients" }

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

set halo  [expr {round($slice_bank_halo * $dbu)}]
set inside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict for {index bank} $banks {
        set keep [$bank getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            if {$inside < 10} { fail "[$inst getName] lies in the halo of bank $index" }
            incr inside
        }
    }
}
if {$inside} {
    fail "$inside cells in bank halos"
} else {
    pass "bank halos of $slice_bank_halo um hold no cell"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The centre column lies between stack B's east edge and stack C's west edge.
set centre_x0 [[dict get $banks 2] getBBox]
set centre_x0 [$centre_x0 xMax]
set centre_x1 [[[dict get $banks 4] getBBox] xMin]
set south_ports {in_* cfg_* st_* core_clk rst_n scan_*}
set north_ports {out_*}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edge ""
    foreach pattern $south_ports { if {[string match $pattern $name]} { set edge south } }
    foreach pattern $north_ports { if {[string match $pattern $name]} { set edge north } }
    set pins [$bterm getBPins]
    if {$edge eq ""} { fail "port $name has no assigned edge"; incr misplaced; continue }
    if {![llength $pins]} { fail "port $name has no pin"; incr misplaced; continue }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set on_edge [expr {$edge eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
            set in_column [expr {[$box xMin] >= $centre_x0 && [$box xMax] <= $centre_x1}]
            if {!$on_edge || !$in_column || $layer ni $pin_layers} {
                if {$misplaced < 10} {
                    fail "pin $name at ([um [$box xMin]], [um [$box yMin]]) on $layer, expected $edge edge of the centre column on $pin_layers"
                }
                incr misplaced
            }
        }
    }
}
if {$misplaced} {
    fail "$misplaced pins off their edge"
} else {
    pass "pins on the south and north edges of the centre column, on $pin_layers"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
set top_level [[$tech findLayer M6] getRoutingLevel]
foreach {label layers} [list signal $signal_layers clock $clock_layers pins $pin_layers supply $supply_top] {
    foreach name $layers {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
            fail "flow's $label layers $layers reach above M6"
        }
    }
}
set high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr high }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr high }
        }
    }
}
if {$high} {
    fail "$high wire shapes above M6"
} else {
    pass "flow settings and wiring stay on M1 to M6"
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set barred 0
set flops  0
set scan_flops {}
set bank_inputs 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQx4_* $master]} { incr barred }
    if {[string match DFFHQN* $master]} { incr flops }
    if {[string match SDF* $master]} { lappend scan_flops $inst }
    if {[[$inst getMaster] isBlock]} {
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} { incr bank_inputs }
        }
    }
}
if {$barred} { fail "$barred DFFHQx4 flops" } else { pass "no DFFHQx4 flop" }

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Until the slice is routed, the budgeted area of the tree, hold and timing
# repair, and of the scan flops if they are not in yet, is added.
lassign [slice_utilization_figures] cell_area tap_area free_area
set later 0.0
if {$stage ne "final"} {
    set later [slice_growth_area [expr {$cell_area - $tap_area}] $flops $bank_inputs]
}
set measured  [expr {$cell_area / $free_area}]
set projected [expr {($cell_area + $later) / $free_area}]
set line [format "utilization %.1f%% placed, %.1f%% projected to the routed slice, target %.0f%% +- %.0f" \
    [expr {100 * $measured}] [expr {100 * $projected}] \
    [expr {100 * $slice_utilization}] [expr {100 * $slice_util_margin}]]
if {abs($projected - $slice_utilization) > $slice_util_margin + 1e-9} { fail $line } else { pass $line }

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain runs from scan_in[k] to scan_out[k] through SI and QN pins, and may
# pass buffers, inverters and lockup latches on the way.
proc next_hops {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB|DLL)} $master]} {
            lappend found [list pass $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    return $found
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

if {![llength $scan_flops]} {
    puts "scan chains are not inserted"
    if {$expect_scan} { fail "no scan flop; pass -noscan while scan is not yet expected" }
} else {
    set chained 0
    foreach chain {0 1 2} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set net   [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set length 0
        set ended  0
        set frontier [list $net]
        while {[llength $frontier] && !$ended} {
            set net [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            if {$net eq "NULL"} break
            set hops [next_hops $net]
            set flops_here [lsearch -all -inline -index 0 $hops flop]
            set ports_here [lsearch -all -inline -index 0 $hops port]
            if {[llength $ports_here]} {
                if {[lindex $ports_here 0 1] eq "scan_out\[$chain\]"} { set ended 1 }
                break
            }
            if {[llength $flops_here] == 1} {
                incr length
                set frontier [list [output_net [lindex $flops_here 0 1]]]
            } elseif {[llength $flops_here] > 1} {
                fail "chain $chain forks at net [$net getName]"
                break
            } else {
                foreach hop [lsearch -all -inline -index 0 $hops pass] {
                    lappend frontier [output_net [lindex $hop 1]]
                }
            }
        }
        if {!$ended} {
            fail "chain $chain does not reach scan_out\[$chain\] ($length flops traced)"
        } else {
            pass "chain $chain: $length flops"
        }
        incr chained $length
    }
    if {$chained != [llength $scan_flops]} {
        fail "[llength $scan_flops] scan flops, $chained on the chains"
    }
    if {$flops} { fail "$flops flops left without scan" }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all targets met"
exit 0
