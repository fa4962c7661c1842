# ============================================================================
# skew.tcl: useful skew at setup endpoints by clock-buffer threshold swaps
# ============================================================================

source [file join [file dirname [info script]] route_settings.tcl]

# The repair stage's last swaps change the threshold voltage of data cells
# only. On the routed top of run r32 six endpoints missed setup at SS by up
# to 3.1 ps after them, all from eg_ready into the egress output registers,
# whose paths held no LVT cell left to swap. This stage extracts the repair
# stage's database and delays the capture clock of each failing register: the LVT
# clock buffers that drive it, nearest the register first, are swapped to
# their RVT twins, whose cell has the same layout but for its implant, so
# that no wire changes. A swap stands only if every register below the
# buffer keeps hold at both corners at hold_target or more and setup from
# its outputs at setup_target or more, and the failing endpoint gains;
# otherwise it is undone. The clock gates' own cells, the tree stage's
# distribution (clock_*) and the slices are left alone.

# Two sessions, as in the repair stage: extraction drops the router's patches
# from the database in memory, so the swaps are made in a second session on
# the database as written, with the first session's SPEF.
set step [expr {[info exists ::env(SKEW_STEP)] ? $::env(SKEW_STEP) : ""}]
if {$step ni {extract swap}} { error "skew.tcl: SKEW_STEP is extract or swap, not '$step'" }
if {$step eq "extract"} {
    load_top $design_dir/6_eco.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $design_dir/6_skew.spef
    stage_done skew_extract
    exit
}

set setup_target 1.0
set hold_target  3.0
proc ps {value} { return [expr {$value * $::time_scale}] }

proc electrical_line {label} {
    set line $label
    foreach corner {slow fast} {
        report_check_types -max_slew -max_capacitance -violators -scenes $corner > $::reports/6_skew_electrical_$corner.rpt
        set file [open $::reports/6_skew_electrical_$corner.rpt]
        set count [regexp -all {VIOLATED} [read $file]]
        close $file
        append line [format "\n  %-6s slew or capacitance violations %d" $corner $count]
    }
    return $line
}

load_top $design_dir/6_eco.odb
foreach corner {slow fast} {
    read_spef -corner $corner $design_dir/6_skew.spef
}
# The time unit is known once the Liberty views are read
set time_scale [expr {1e-12 / [sta::time_ui_sta 1.0]}]
set report [open $reports/6_skew.rpt w]
puts $report "port budgets from [read_top_sdc]"
puts $report [timing_line "repair stage"]
flush $report

set block [ord::get_db_block]

# Register clock pins below a clock buffer, through clock buffers
proc skew_sinks {inst} {
    set sinks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            set child [$load getInst]
            set master [[$child getMaster] getName]
            if {[regexp {^BUF} $master]} {
                set sinks [concat $sinks [skew_sinks $child]]
            } else {
                lappend sinks $child
            }
        }
    }
    return $sinks
}

# The clock buffers from a register's clock pin up to its clock gate or the
# distribution, nearest first
proc skew_chain {inst} {
    set chain {}
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} { return {} }
    set net [$clock_pin getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {![regexp {^BUF} $master] || [string match clock_* [$driver getName]]} break
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

# Worst hold at both corners into, and setup from, the registers below inst
proc skew_slacks {sinks} {
    set hold Inf
    set setup Inf
    foreach sink $sinks {
        foreach iterm [$sink getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
            set pin [get_pins -quiet "[$sink getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            if {[$iterm isOutputSignal]} {
                set slack [ps [get_property $pin slack_max]]
                if {$slack < $setup} { set setup $slack }
            } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
                set slack [ps [get_property $pin slack_min]]
                if {$slack < $hold} { set hold $slack }
            }
        }
    }
    return [list $hold $setup]
}

set swaps 0
set undone 0
set tried {}
for {set pass 1} {$pass <= 10} {incr pass} {
    set failing {}
    foreach path [find_timing_paths -path_delay max -corner slow \
                      -slack_max [sta::time_sta_ui [expr {$setup_target * 1e-12}]] \
                      -group_path_count 500 -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        if {[get_property $endpoint is_port]} continue
        lappend failing [get_full_name $endpoint]
    }
    if {![llength $failing]} break
    set swapped 0
    foreach endpoint_name $failing {
        set endpoint [get_pins $endpoint_name]
        if {[ps [get_property $endpoint slack_max]] >= $setup_target} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
        foreach buffer [skew_chain $inst] {
            set name [$buffer getName]
            if {[dict exists $tried $name]} continue
            dict set tried $name 1
            set master [[$buffer getMaster] getName]
            if {![string match *_L $master] || [$buffer isDoNotTouch]} continue
            set twin [string replace $master end end R]
            if {[[ord::get_db] findMaster $twin] eq "NULL"} continue
            set sinks [skew_sinks $buffer]
            set before [ps [get_property $endpoint slack_max]]
            replace_cell [get_cells $name] $twin
            lassign [skew_slacks $sinks] hold setup
            set after [ps [get_property $endpoint slack_max]]
            if {$hold < $hold_target || $setup < $setup_target || $after <= $before} {
                replace_cell [get_cells $name] $master
                incr undone
                puts $report [format "  undone %s (%d registers): endpoint %.1f to %.1f ps, hold below %.1f ps, setup from them %.1f ps" \
                    $name [llength $sinks] $before $after $hold $setup]
                continue
            }
            incr swaps
            incr swapped
            puts $report [format "  %s to %s (%d registers): %s %.1f to %.1f ps, hold below %.1f ps, setup from them %.1f ps" \
                $name $twin [llength $sinks] $endpoint_name $before $after $hold $setup]
            if {$after >= $setup_target} break
        }
    }
    puts $report [timing_line "pass $pass ($swapped clock buffers)"]
    flush $report
    if {!$swapped} break
}
puts $report "clock buffer swaps $swaps, undone $undone"
puts $report [electrical_line "after the clock buffer swaps"]
close $report
puts [exec cat $reports/6_skew.rpt]

write_db $design_dir/6_skew.odb
file delete $design_dir/6_skew.spef
stage_done skew
