# ============================================================================
# abstract.tcl: top LEF abstract and one Liberty view a session
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set design_dir   $::env(DESIGN_DIR)
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

# One corner a session, as for the slice
set corner $::env(ABSTRACT_CORNER)
if {$corner eq "lef"} {
    read_kit {}
    read_db $design_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $abstract_dir/rsm_top.lef
    exit
}

read_kit $corner
foreach file [list $::env(SERDES_VIEWS)/serdes_rx_[dict get {slow ss typical tt fast ff} $corner].lib \
                   $::env(SLICE_VIEWS)/rsm_slice_[dict get {slow ss typical tt fast ff} $corner].lib \
                   $lib_dir/fakeregfile_64x64.lib] {
    read_liberty $file
}
read_db $design_dir/6_final.odb
set_flow_rc
read_spef $design_dir/6_final.spef
set ::clock_tree_built 1
set timing_view 1
# The top's SDC keeps its port drivers here, so the view's arcs include them.
read_flow_sdc $::env(SDC_FILE)

set suffix [dict get {slow ss typical tt fast ff} $corner]
write_timing_model -library_name rsm_top_$suffix $abstract_dir/rsm_top_$suffix.lib
