# ============================================================================
# common.tcl: kit views, corners and flow settings
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]

set bank_lef $platform_dir/lef/fakeram_256x128.lef
set bank_lib $lib_dir/fakeram_256x128.lib

# LVT comes first: it gives the flops, the tie cells and the clock buffers.
set vt_flavors {LVT RVT}
set vt_primary L

set corner_process {slow SS typical TT fast FF}

proc cell_libs {corner} {
    set process [dict get $::corner_process $corner]
    set files {}
    foreach vt $::vt_flavors {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib.gz
        }
        lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    return $files
}

# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQN.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

set tie_high_cell   [list TIEHIx1_ASAP7_75t_$vt_primary H]
set tie_low_cell    [list TIELOx1_ASAP7_75t_$vt_primary L]
set buffer_cell     [list BUFx2_ASAP7_75t_$vt_primary A Y]
set tap_cell        TAPCELL_ASAP7_75t_$vt_primary

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

set site_name      asap7sc7p5t
set tap_distance   25
set signal_layers  {M2 M6}
set clock_layers   {M4 M6}
set pin_layers     {M5}
set supply_top     M6

# ----------------------------------------------------------------------------
# Slice floorplan targets
# ----------------------------------------------------------------------------

set slice_utilization   0.54
set slice_util_margin   0.02
set slice_bank_halo     2.0

# Core M5 strap pairs of the slice grid: pitch and the offset of the first
# pair's centre. The pins on M5 keep clear of them.
set slice_strap_pitch  2.7
set slice_strap_offset 0.3
set slice_stack_orients {MY MY R0 R0}

# Cell area that the flow adds after synthesis: SDFHx1 for DFFHQNx1 at scan
# insertion, hold buffers on every bank input (50 ps of hold at each corner
# takes up to five), and shares of the synthesized area for the tree, other
# hold repair and timing repair (document Physical Slice, section 3).
set slice_growth      {tree 0.02 hold 0.02 repair 0.06}
set slice_bank_buffers 5

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Area still to come after synthesis or placement. Placement itself adds
# little: the repair share is for timing repair once the tree is built.
proc slice_growth_area {cell_area flops bank_inputs} {
    set shares [tcl::mathop::+ {*}[dict values $::slice_growth]]
    set scan [expr {$flops * ([master_area SDFHx1_ASAP7_75t_L] - [master_area DFFHQNx1_ASAP7_75t_L])}]
    set hold [expr {$bank_inputs * $::slice_bank_buffers * [master_area BUFx2_ASAP7_75t_R]}]
    expr {$cell_area * $shares + $scan + $hold}
}

# Utilization by the project's definition: standard cells with taps, tree and
# repair buffers, but no fill or decap, over the core less the banks and their
# halos. Returns the cell area, its tap share and the free area in um2.
proc slice_utilization_figures {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set cell_area 0.0
    set tap_area  0.0
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box    [$inst getBBox]
        if {[$master isBlock]} {
            set halo [expr {round($::slice_bank_halo * $dbu)}]
            lappend boxes [list \
                [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
                [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
            continue
        }
        set type [$master getType]
        if {[string match *SPACER* $type] || [string match DECAP* [$master getName]]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {$type eq "CORE_WELLTAP"} { set tap_area [expr {$tap_area + $area}] }
    }

    # Union of the halo boxes, on a grid of their own edges
    set xs [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
    set ys [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
    set blocked 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set x [lindex $xs $i]
            set y [lindex $ys $j]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                    set width  [expr {[lindex $xs [expr {$i + 1}]] - $x}]
                    set height [expr {[lindex $ys [expr {$j + 1}]] - $y}]
                    set blocked [expr {$blocked + double($width) * $height}]
                    break
                }
            }
        }
    }
    set free [expr {(double([$core dx]) * [$core dy] - $blocked) / $dbu / $dbu}]
    return [list $cell_area $tap_area $free]
}

# ----------------------------------------------------------------------------
# OpenROAD sessions
# ----------------------------------------------------------------------------

proc read_kit {corners} {
    source $::platform_dir/liberty_suppressions.tcl
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    read_lef $::bank_lef

    # The banks ship a typical view only, used at every corner.
    if {![llength $corners]} return
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [cell_libs $corner] { read_liberty -corner $corner $lib }
        read_liberty -corner $corner $::bank_lib
    }
}

proc set_flow_rc {} {
    source $::platform_dir/setRC.tcl

    # The platform estimates clock wires at 51 ohm/um, and the tree is routed
    # on M5 at 19 ohm/um.
    set_wire_rc -clock -layer M5
}

proc set_flow_layers {} {
    set_routing_layers \
        -signal [join $::signal_layers -] \
        -clock  [join $::clock_layers -]
}

proc load_stage {database corners} {
    read_kit $corners
    read_db $database
    set_flow_rc
    set_flow_layers
}

proc read_flow_sdc {sdc} {
    set ::scan_enable_free 1
    read_sdc $sdc
}

proc stage_done {name} {
    puts [format "stage %-10s %.1f s, peak %.0f MB" $name \
        [expr {[clock milliseconds] / 1000.0 - $::stage_start}] \
        [expr {[peak_memory_kb] / 1024.0}]]
}

proc peak_memory_kb {} {
    set status [open /proc/self/status]
    set text [read $status]
    close $status
    regexp {VmHWM:\s+(\d+)} $text -> kb
    return $kb
}

set stage_start [expr {[clock milliseconds] / 1000.0}]
