# ============================================================================
# abstract.tcl: slice LEF abstract and one Liberty view a session
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

# One corner a session: with several loaded, the fast view would get the
# slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
if {$corner eq "lef"} {
    read_kit {}
    read_db $::env(ABSTRACT_DB)
    write_abstract_lef -bloat_occupied_layers $abstract_dir/rsm_slice.lef
    exit
}

read_kit $corner
read_db $::env(ABSTRACT_DB)
set_flow_rc

# A routed slice comes with its extracted parasitics and a built tree, and
# the SPEF goes in first, so that the port delays count from the registers'
# mean clock arrival on real wires.
set spef [expr {[info exists ::env(ABSTRACT_SPEF)] ? $::env(ABSTRACT_SPEF) : ""}]
if {$spef ne ""} {
    read_spef $spef
    set ::clock_tree_built 1
}

# The view is written from every arc: scan_en keeps its arcs for the top's
# shift mode, and the inputs have no driving cell.
set timing_view 1
read_flow_sdc $::env(SDC_FILE)

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { set placed 1; break }
}
if {$spef eq "" && $placed} { estimate_parasitics -placement }

set suffix [dict get {slow ss typical tt fast ff} $corner]
write_timing_model -library_name rsm_slice_$suffix \
    $abstract_dir/rsm_slice_$suffix.lib
