# ============================================================================
# pdn.tcl: rsm_top power grid from M1 rails to M9
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set design_dir $::env(DESIGN_DIR)
set reports    $::env(REPORTS_DIR)
file mkdir $reports

read_db $design_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid: rails and M5 to M7 in the top's rows
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# ----------------------------------------------------------------------------
# Core grid: M8 and M9 mesh under the bumps
# ----------------------------------------------------------------------------

# M8 and M9 carry no signals. They allow 2 um at most and want 1 um between
# wide straps, so 2 um straps at a 6 um pitch (67% of the layer) are as close
# to solid as they go, and are used over the whole die: the slices' load
# needed the same density as the receive macro's. Any pitch under 14 um puts
# a whole strap of each net under every 16 um pad, and the first straps are
# aligned to the bump lattice (VDD at x = die centre - 20, y = 10 + 40j).
set vdd_x [expr {$die_w / 2.0 - 20.0}]
set vdd_y 10.0
set m9_offset [expr {fmod($vdd_x - 1.0, 6.0)}]
set m8_offset [expr {fmod($vdd_y - 1.0, 6.0)}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset $m9_offset -starts_with POWER

# ----------------------------------------------------------------------------
# Core grid: vias
# ----------------------------------------------------------------------------

# Cut pitches above M6 are the deck's via spacing, which pdngen's default
# arrays break (V6 0.045, V7 0.046, V8 0.057 um).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Slices: M7 straps of their own at twice the core's density, with a pair
# centred on the slice's centre column, where its logic and the solver's
# current feed into each M6 strap lie.
set slice_w [expr {[[[$block findInst u_slice0] getMaster] getWidth] / double($dbu)}]
set slice_m7_offset [expr {fmod($slice_w / 2.0 - 1.35 - 0.272, 5.4)}]
define_pdn_grid -macro -name slices -cells rsm_slice -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset $slice_m7_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch {0.078 0.078}

# FIFO lanes: M5 straps of their own across the M4 pin rails, since a core
# strap can land on a lane's edge and take no via. A lane is narrower than
# the core's M7 pitch, so without M7 straps of its own its current ran
# sideways on M6 to the next core strap, and some lanes had none of a net.
define_pdn_grid -macro -name lanes -cells fakeregfile_64x64 -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid lanes -layer M5 -width 0.12  -spacing 0.072 -pitch 1.08 -offset 0.6
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7  -offset 0.3
add_pdn_connect -grid lanes -layers {M4 M5}
add_pdn_connect -grid lanes -layers {M5 M6}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch {0.078 0.078}

# Receive macro: a via at every crossing of its M7 stripes with M8. The core
# M7 straps stop at the north edge of this grid's halo, so that edge is set in
# the middle of an M8 strap (9 um above the macro). At 10 um the cut straps
# overlapped the M8 strap beneath their ends by 20 nm, and pdngen still put a
# row of 32 nm V7 cuts there, partly outside M8 (V7.AUX.1).
set serdes_top   [expr {[[[$block findInst u_serdes_rx] getBBox] yMax] / double($dbu)}]
set serdes_north [expr {$m8_offset + 1.0 + 3.0 * floor(($serdes_top + 10.0 - $m8_offset - 1.0) / 3.0) - $serdes_top}]
define_pdn_grid -macro -name serdes -cells serdes_rx -voltage_domains CORE -halo [list 10 0 10 $serdes_north]
add_pdn_connect -grid serdes -layers {M7 M8} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Build and check
# ----------------------------------------------------------------------------

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -dont_require_terminals -error_file $reports/pdn_$net.rpt
}

write_db $design_dir/3_pdn.odb
stage_done pdn
