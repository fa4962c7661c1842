# ============================================================================
# rsm_slice.sdc: reassembly slice constraints, func and shift modes
# ============================================================================

# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "rsm_slice.sdc: unknown mode '$mode', expected func or shift"
}

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

set period [dict get {func 889 shift 10000} $mode]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The banks have a typical view only, so their arcs take 10% at every corner
# in place of the 5% above.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Scan enable by mode
# ----------------------------------------------------------------------------

# scan_en changes only in shift mode, so func holds it low. In shift mode it
# is timed as data from its pin to every SE and clock-gate TE pin, so that it
# settles between the last shift edge and the capture edge. The flow sets
# scan_enable_free to leave it free in func too, so that hold repair also
# sees the shift paths.
if {$mode eq "func" && (![info exists ::scan_enable_free] || !$::scan_enable_free)} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# A timing view is written without drivers, because write_timing_model would
# count the clock port's driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget  [expr {round($period * ($mode eq "func" ? 0.40 : 0.50))}]
set half    [expr {round($period * 0.50)}]

set stream_in  [get_ports {in_valid in_sop in_data[*] in_par[*] cfg_enable[*] rst_n}]
set status_out [get_ports {st_slot_free[*]}]
set egress_out [get_ports {out_valid out_sop out_eop out_data[*] out_bytes[*] out_context[*]}]
set egress_in  [get_ports out_ready]
set test_in    [get_ports {scan_en scan_in[*]}]
set test_out   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Stream, configuration, reset and slot flags
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max $budget $stream_in
set_input_delay  {*}$outside -min 0       $stream_in
set_output_delay {*}$outside -max $budget $status_out
set_output_delay {*}$outside -min 0       $status_out

# ----------------------------------------------------------------------------
# Output beats
# ----------------------------------------------------------------------------

set_output_delay {*}$outside -max $budget $egress_out
set_output_delay {*}$outside -min 0       $egress_out
set_input_delay  {*}$outside -max $budget $egress_in
set_input_delay  {*}$outside -min 0       $egress_in

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max $half $test_in
set_input_delay  {*}$outside -min 0     $test_in
set_output_delay {*}$outside -max $half $test_out
set_output_delay {*}$outside -min 0     $test_out
