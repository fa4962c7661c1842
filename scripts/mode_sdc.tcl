# ============================================================================
# mode_sdc.tcl: one level's constraints of one mode, resolved
# ============================================================================

# Reads the level's final netlist and SPEF at the slow corner with the tree
# built, so that every port delay is written against the reference register
# that the constraints choose. Settings come in the environment.
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common.tcl

foreach name {MODE_SDC_DESIGN MODE_SDC_NETLIST MODE_SDC_SPEF MODE_SDC_SOURCE MODE_SDC_MODE MODE_SDC_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set extra_libs [expr {[info exists ::env(MODE_SDC_LIBS)] ? $::env(MODE_SDC_LIBS) : ""}]

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

# SLVT as well, as in the flat checks, because repair may use it
set libraries [cell_libs slow]
foreach group {AO INVBUF OA SIMPLE} release {211120 220122 211120 211120} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_${release}.lib.gz
}
lappend libraries $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
lappend libraries $bank_lib $lib_dir/fakeregfile_64x64.lib {*}$extra_libs

foreach file [concat $libraries [list $::env(MODE_SDC_NETLIST) $::env(MODE_SDC_SPEF) $::env(MODE_SDC_SOURCE)]] {
    if {![file isfile $file]} { error "missing input $file" }
}
suppress_msg 1212
foreach file $libraries { read_liberty $file }
read_verilog $::env(MODE_SDC_NETLIST)
link_design $::env(MODE_SDC_DESIGN)
read_spef $::env(MODE_SDC_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) $::env(MODE_SDC_MODE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_SOURCE)
write_sdc -no_timestamp -digits 3 $::env(MODE_SDC_OUT)

set written [open $::env(MODE_SDC_OUT)]
set delays [regexp -all -line {^set_(input|output)_delay } [read $written]]
close $written
if {!$delays} { error "no port delays in $::env(MODE_SDC_OUT)" }
puts "mode_sdc: $::env(MODE_SDC_DESIGN) $::env(MODE_SDC_MODE), $delays port delays in [file tail $::env(MODE_SDC_OUT)]"
