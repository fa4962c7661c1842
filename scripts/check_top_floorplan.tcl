# ============================================================================
# check_top_floorplan.tcl: top outline, channels, macro and pin sides
# ============================================================================

# The database comes in CHECK_DB and is opened apart from the session's
# own, so nothing can be written back to it.
set failures 0
proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}
proc pass {message} {
    puts "pass  $message"
}
proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} { pass $message } else { fail $message }
}

set status [catch {
    if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
        error "no database '[expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]'"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $::env(CHECK_DB)
    set block [[$db getChip] getBlock]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

    # ------------------------------------------------------------------------
    # Instances by master
    # ------------------------------------------------------------------------

    set slices {}
    set lanes  {}
    set serdes {}
    set cells  {}
    foreach inst [$block getInsts] {
        switch -- [[$inst getMaster] getName] {
            rsm_slice         { lappend slices $inst }
            fakeregfile_64x64 { lappend lanes $inst }
            serdes_rx         { lappend serdes $inst }
            default {
                if {![[$inst getMaster] isBlock]} { lappend cells $inst }
            }
        }
    }
    check {[llength $slices] == 4 && [llength $lanes] == 8 && [llength $serdes] == 1} \
        "[llength $slices] slices, [llength $lanes] FIFO lanes, [llength $serdes] receive macro, expected 4, 8 and 1"

    # ------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------

    # The outline is to be about twice as wide as tall. The slices set the
    # width, so a spread of 20% either side is accepted (1.6 to 2.4).
    set aspect [expr {double([$die dx]) / [$die dy]}]
    check {$aspect >= 1.6 && $aspect <= 2.4} \
        [format "outline %s x %s um, aspect %.2f, limits 1.6 to 2.4" [um [$die dx]] [um [$die dy]] $aspect]

    # ------------------------------------------------------------------------
    # Slices and channels
    # ------------------------------------------------------------------------

    set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
    set rows [lsort -unique [lmap inst $slices {[$inst getBBox] yMin}]]
    check {[llength $rows] == 1} "slices in one row at y = [join [lmap y $rows {um $y}] ", "] um"
    set widest 0
    set gaps {}
    foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
        set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
        lappend gaps [um $gap]
        set widest [expr {max($widest, $gap)}]
        if {$gap < 0} { fail "[$west getName] and [$east getName] overlap" }
    }
    check {$widest <= 12 * $dbu} "channels between slices [join $gaps ", "] um, limit 12 um"
    set slice_top [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] yMax}]]

    # ------------------------------------------------------------------------
    # Receive macro and halo
    # ------------------------------------------------------------------------

    # The macro's pins and stripes meet the tracks only with its origin on a
    # 0.192 um grid in x, so its centre may lie up to half that step (0.096
    # um) from the die's.
    foreach inst $serdes {
        set box [$inst getBBox]
        set offset [expr {abs(([$box xMin] + [$box xMax]) - ([$die xMin] + [$die xMax])) / 2.0}]
        set fixed  [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
        check {$fixed && [$inst getOrient] eq "R0" && [$box yMin] == [$die yMin] && $offset <= 0.096 * $dbu} \
            [format "%s %s %s at (%s, %s), %s um from the south edge's centre" [$inst getName] \
                [$inst getPlacementStatus] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um $offset]]
        set grid [expr {round(0.192 * $dbu)}]
        check {([$box xMin] - [$die xMin]) % $grid == 0} \
            [format "%s origin x %s um, %s um past the 0.192 um grid" [$inst getName] \
                [um [$box xMin]] [um [expr {([$box xMin] - [$die xMin]) % $grid}]]]

        set halo [expr {10 * $dbu}]
        set x0 [expr {max([$box xMin] - $halo, [$die xMin])}]
        set x1 [expr {min([$box xMax] + $halo, [$die xMax])}]
        set y1 [expr {min([$box yMax] + $halo, [$die yMax])}]
        set inside {}
        foreach cell $cells {
            set cell_box [$cell getBBox]
            if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMin] < $y1} {
                lappend inside [$cell getName]
            }
        }
        check {![llength $inside]} \
            "halo of 10 um around [$inst getName] holds [llength $inside] standard cells[expr {[llength $inside] ? ", first [lindex $inside 0]" : ""}]"
    }

    # ------------------------------------------------------------------------
    # FIFO lanes
    # ------------------------------------------------------------------------

    set low [lsort -unique [lmap inst $lanes {[$inst getBBox] yMin}]]
    set outside {}
    foreach inst $lanes {
        set box [$inst getBBox]
        if {[$box yMin] < $slice_top || [$box yMax] > [$die yMax]} { lappend outside [$inst getName] }
    }
    check {![llength $outside] && [llength $lanes]} \
        "FIFO lanes from y = [join [lmap y $low {um $y}] ", "] um, north band from [um $slice_top] um, [llength $outside] outside it"

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    set counts {north 0 west 0}
    set misplaced {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {[string match eg_* $name]} {
            set edge north
        } elseif {[regexp {^(core_clk|rst_n|scan_en|scan_in|scan_out)} $name]} {
            set edge west
        } else {
            lappend misplaced "$name (no side)"
            continue
        }
        set pins [$bterm getBPins]
        if {![llength $pins]} { lappend misplaced "$name (no pin)" }
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                set on_edge [expr {$edge eq "north" ? [$box yMax] == [$die yMax] : [$box xMin] == [$die xMin]}]
                if {!$on_edge} { lappend misplaced "$name at ([um [$box xMin]], [um [$box yMin]])" }
            }
        }
        dict incr counts $edge
    }
    check {![llength $misplaced]} \
        "[dict get $counts north] egress pins on the north edge, [dict get $counts west] clock, reset and scan pins on the west edge, [llength $misplaced] elsewhere[expr {[llength $misplaced] ? ", first [lindex $misplaced 0]" : ""}]"
} message]

if {$status} { fail "check stopped: $message" }
if {$failures} {
    puts "check_top_floorplan: FAIL"
    exit 1
}
puts "check_top_floorplan: PASS"
exit 0
