# ============================================================================
# synth.tcl: Yosys synthesis of either level at SS
# ============================================================================

yosys -import
source [file join [file dirname [info script]] common.tcl]

foreach name {SYNTH_TOP SYNTH_RTL SYNTH_PERIOD SYNTH_REPORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
}
set top     $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set units 0
if {[info exists ::env(SYNTH_UNITS)]} { set units $::env(SYNTH_UNITS) }

# ----------------------------------------------------------------------------
# Cells and black boxes
# ----------------------------------------------------------------------------

set libs [cell_libs slow]
foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set macro_libs {}
if {[info exists ::env(SYNTH_MACRO_LIBS)]} { set macro_libs $::env(SYNTH_MACRO_LIBS) }
foreach lib $macro_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

# Parameters go in through slang's -G, which acts as chparam on the top:
# chparam itself has nothing left to change once slang has elaborated.
set overrides {}
if {[info exists ::env(SYNTH_PARAMS)]} {
    foreach setting $::env(SYNTH_PARAMS) { lappend overrides -G $setting }
}

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions \
    --top $top {*}$overrides {*}$::env(SYNTH_RTL)
setattr -unset init
hierarchy -check -top $top

# Units are the top's own submodules. slang names each module instance
# TYPE$TOP.INSTANCE, and one level deeper adds another dot.
if {$units} {
    set modules [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]
    foreach module $modules {
        if {[regexp "^\[^\$\]+\\\$$top\\.\[^.\]+\$" $module]} {
            setattr -mod -set keep_hierarchy 1 $module
        }
    }
}

# The arbiter's word merges are mapped as modules of their own and flattened
# after mapping, so that each keeps one OR per bit. Mapped with the rest, the
# OR of the four slices' words was rebuilt as OR3 and OR4 cells of all four,
# and every slice's word ran to every FIFO lane (record of run r27).
set merges [split [string trim [tee -q -s result.string select -list-mod rsm_word_merge*]] "\n"]
foreach module $merges {
    setattr -mod -set keep_hierarchy 1 $module
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -flatten -noabc -run :fine -extra-map $kogge_stone
synth -top $top -flatten -noabc -run fine: -extra-map $kogge_stone

chformal -remove
delete t:\$print
renames -wire
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use {}
foreach cell $dont_use_cells { lappend dont_use -dont_use $cell }

set seq_lib [lsearch -inline -glob $libs *SEQ_LVT_SS*]
dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero

set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }

set constraints [file join $reports abc.constr]
set file [open $constraints w]
puts $file "set_driving_cell [lindex $buffer_cell 0]"
puts $file "set_load 3.898"
close $file

# ABC sees no wires, uncertainty, derate or flop overhead, so it maps to
# three quarters of the period. It maps for delay and then recovers area.
set delay_target [expr {round($::env(SYNTH_PERIOD) * 0.75)}]
abc -D $delay_target -constr $constraints {*}$lib_args {*}$dont_use \
    -script "+strash;dch;map,{D},-B,0.9;topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}"

foreach module $merges {
    setattr -mod -unset keep_hierarchy $module
}
if {[llength $merges]} { flatten }

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell
check -assert -mapped

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -q -o [file join $reports synth_stat.txt] stat {*}$lib_args
tee -q -o [file join $reports synth_stat.json] stat -json {*}$lib_args

# Counts and areas of standard cells alone: macros are counted apart, and
# stat gives them no area since their Liberty is left out above. The JSON
# file also holds the log lines of the Liberty reader ahead of the object.
set macro_names {}
foreach lib $macro_libs {
    set file [open $lib]
    foreach {match name} [regexp -all -inline {\ncell\s*\(\s*"?(\w+)"?\s*\)} [read $file]] {
        lappend macro_names $name
    }
    close $file
}

proc count_cells {figures macro_names} {
    set cells 0
    set macros 0
    dict for {type count} [dict get $figures num_cells_by_type] {
        if {$type in $macro_names} {
            incr macros $count
        } elseif {[string match {*$*} $type]} {
            continue
        } else {
            incr cells $count
        }
    }
    return [list $cells $macros [dict get $figures area]]
}

package require json
set file [open [file join $reports synth_stat.json]]
set text [read $file]
set stat [json::json2dict [string range $text [string first "\n\{" $text] end]]
close $file

set summary [open [file join $reports synth_cells.txt] w]
lassign [count_cells [dict get $stat design] $macro_names] cells macros area
set line [format "%-32s cells %7d  area %10.1f um2  macros %d" $top $cells $area $macros]
puts $line
puts $summary $line
if {$units} {
    dict for {module figures} [dict get $stat modules] {
        set name [string trimleft $module \\]
        if {![regexp "^(\\w+)\\\$$top\\.(\[^.\]+)\$" $name -> type instance]} continue
        lassign [count_cells $figures $macro_names] cells macros area
        set line [format "  %-30s cells %7d  area %10.1f um2" "$instance ($type)" $cells $area]
        puts $line
        puts $summary $line
    }
}
close $summary

if {!$units} {
    write_verilog -noexpr -noattr -nohex -nodec $::env(SYNTH_NETLIST)
}
