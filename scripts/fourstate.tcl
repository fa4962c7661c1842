#!/usr/bin/env tclsh
# ============================================================================
# fourstate.tcl: four-state reset run of rsm_top in Icarus
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]

set rtl_dir    $root/rtl
set model_dir  $root/models
set out_dir    $root/build/checks/fourstate
set lib_dir    ""
set cell_model ""
set time_limit 60
foreach {option value} $argv {
    switch -- $option {
        -rtl     { set rtl_dir [file normalize $value] }
        -out     { set out_dir [file normalize $value] }
        -libdir  { set lib_dir $value }
        -cells   { set cell_model $value }
        -timeout { set time_limit $value }
        default  { puts "fourstate: unknown option $option"; exit 2 }
    }
}

set failures 0
proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}
proc pass {message} {
    puts "pass  $message"
}
proc verdict {} {
    if {$::failures} {
        puts "fourstate: FAIL"
        exit 1
    }
    puts "fourstate: PASS"
    exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set rtl [glob -nocomplain $rtl_dir/*.sv]
set package $rtl_dir/rsm_pkg.sv
set rtl [concat [list $package] [lsearch -all -inline -not -exact [lsort $rtl] $package]]
set macro_libs [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $root/views/serdes_rx_ss.lib]
set memory_models [list $model_dir/fakeram_256x128.sv $model_dir/fakeregfile_64x64.sv]
set bench [list $root/tests/fourstate_pkg.sv $model_dir/serdes_rx.sv]
set inputs [concat $rtl $macro_libs $memory_models $bench [list $root/tests/fourstate_tb.sv $cell_model]]
foreach file $inputs {
    if {$file eq "" || ![file isfile $file]} { fail "missing input '$file'" }
}
foreach tool {yosys iverilog vvp timeout} {
    if {[auto_execok $tool] eq ""} { fail "tool $tool not found" }
}
if {$failures} verdict
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

# Icarus cannot elaborate parts of the RTL (two-dimensional packed selects
# in loops), so slang reads it as synthesis does. Processes are lowered and
# the result written as Verilog, with no optimisation and no cell mapping,
# which leaves every register and memory word at X until it is written.
set elaborated $out_dir/rsm_top_rtl.v
set script [open $out_dir/elaborate.ys w]
foreach lib $macro_libs { puts $script "read_liberty -lib $lib" }
puts $script "read_slang --keep-hierarchy --top rsm_top [join [concat $rtl $memory_models]]"
puts $script "hierarchy -check -top rsm_top"
puts $script "proc"
puts $script "bwmuxmap"
puts $script "opt_clean"
puts $script "write_verilog -noattr $elaborated"
close $script
if {[catch {exec yosys -q -l $out_dir/elaborate.log -s $out_dir/elaborate.ys 2>@1} message]} {
    fail "elaboration failed, see $out_dir/elaborate.log"
    verdict
}
pass "RTL elaborated from [llength $rtl] files"

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

# The kit's cell file is read as a library, so only the clock gate is taken
# from it. Icarus warns about specify paths of other cells in that file.
set image $out_dir/fourstate_tb.vvp
if {[catch {exec iverilog -g2012 -s fourstate_tb -o $image {*}$bench $elaborated \
        $root/tests/fourstate_tb.sv -l $cell_model >& $out_dir/compile.log}]} {
    fail "Icarus compile failed, see $out_dir/compile.log"
    verdict
}

set start [clock milliseconds]
set status [catch {exec timeout $time_limit vvp -n $image >& $out_dir/run.log} message options]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    if {$code == 124} {
        fail "simulation stopped at the $time_limit s limit"
    } else {
        fail "simulation ended with status $code, see $out_dir/run.log"
    }
}

set log [open $out_dir/run.log]
set lines [split [string trimright [read $log]] "\n"]
close $log
set finished 0
foreach line $lines {
    if {[regexp {^(pass|FAIL)  } $line]} {
        puts $line
        if {[string match FAIL* $line]} { incr failures }
    } elseif {[regexp {^fourstate_tb: done at edge (\d+), (\d+) failures$} $line -> edges count]} {
        set finished 1
    } elseif {![regexp {: \$finish called at } $line]} {
        fail "unexpected output: $line"
    }
}
if {!$finished} {
    fail "the bench did not finish"
} else {
    pass [format "run of %d edges in %.1f s, limit %d s" $edges $seconds $time_limit]
}

verdict
