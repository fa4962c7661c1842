# ============================================================================
# pdn.tcl: slice power grid, M1/M2 rails to M6 straps
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set design_dir $::env(DESIGN_DIR)
set reports    $::env(REPORTS_DIR)

load_stage $design_dir/2_floorplan.odb slow

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M6 straps are the slice's supply pins. The top reaches them with M7
# straps of its own.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 every 2.7 um: at 5.4 um the routed slice dropped 0.59% on VDD and 0.48%
# on VSS, nearly all of it in the rails and via stacks between M5 straps
# next to the banks (run r16).
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 \
    -pitch $slice_strap_pitch -offset $slice_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Each bank draws 10 mW through M4 bars across its full width. The core's M5
# straps every 5.4 um left 5.4% of drop on the bare grid, so the banks get
# their own M5 straps every 1.08 um (1.9%), joined to the core's M6 straps.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe  -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks and drop estimate
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $reports/3_pdn_$net.rpt
}

# Bare grid: no cell is placed yet, so only the banks draw current, 10 mW
# each, fed over the whole M6 pin layer as sign-off feeds a block.
set supply 0.63
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.010
    }
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type FULL \
        -voltage_file $reports/3_pdn_drop_$net.csv
}

write_db $design_dir/3_pdn.odb
stage_done pdn
