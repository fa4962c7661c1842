# ============================================================================
# flat_design.tcl: both levels linked flat in OpenSTA
# ============================================================================

# Sourced by the flat checks, which pass FLAT_CORNER (slow or fast),
# FLAT_TOP_NETLIST and FLAT_SLICE_NETLIST in the environment. Every
# missing setting or file is an error.
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common.tcl

foreach name {FLAT_CORNER FLAT_TOP_NETLIST FLAT_SLICE_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set corner        $::env(FLAT_CORNER)
set top_netlist   $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
if {$corner ni {slow fast}} {
    error "FLAT_CORNER is '$corner', expected slow or fast"
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# SLVT is read as well as the flow's LVT and RVT, because repair may use it
# up to its share. The banks and FIFO lanes have a typical view only.
set process [dict get $corner_process $corner]
set libraries [cell_libs $corner]
foreach group {AO INVBUF OA SIMPLE} release {211120 220122 211120 211120} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_SLVT_${process}_nldm_${release}.lib.gz
}
lappend libraries $lib_dir/asap7sc7p5t_SEQ_SLVT_${process}_nldm_220123.lib
lappend libraries $lib_dir/fakeram_256x128.lib
lappend libraries $lib_dir/fakeregfile_64x64.lib
lappend libraries $root/views/serdes_rx_[string tolower $process].lib

foreach file [concat $libraries [list $top_netlist $slice_netlist]] {
    if {![file isfile $file]} { error "missing input $file" }
}

suppress_msg 1212
foreach file $libraries { read_liberty $file }

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The slice netlist gives rsm_slice its contents, so no slice abstract is
# read and each u_sliceK is linked to the same netlist.
read_verilog $top_netlist
read_verilog $slice_netlist
link_design rsm_top

set slice_instances {u_slice0 u_slice1 u_slice2 u_slice3}
foreach name $slice_instances {
    set slice [get_cells -quiet $name]
    if {[llength $slice] != 1 || [get_property $slice ref_name] ne "rsm_slice"} {
        error "$name is not an rsm_slice instance"
    }
    if {![llength [get_cells -quiet $name/*]]} {
        error "$name is empty, the slice netlist was not linked into it"
    }
}
