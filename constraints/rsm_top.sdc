# ============================================================================
# rsm_top.sdc: rsm_top constraints, func and shift modes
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
    error "rsm_top.sdc: unknown mode '$mode', expected func or shift"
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

# The FIFO lanes have a typical view only, so their arcs take 10% at every
# corner in place of the 5% above.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set half    [expr {$period / 2.0}]

set egress_out [get_ports {eg_valid eg_sop eg_eop eg_data[*] eg_bytes[*] eg_slice[*] eg_context[*]}]
set egress_in  [get_ports eg_ready]
set test_in    [get_ports {rst_n scan_en scan_in[*]}]
set test_out   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Egress interface
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    set_output_delay {*}$outside -max 355 $egress_out
    set_output_delay {*}$outside -min 0   $egress_out
    set_input_delay  {*}$outside -max 445 $egress_in
    set_input_delay  {*}$outside -min 0   $egress_in
} else {
    set_output_delay {*}$outside -max $half $egress_out
    set_output_delay {*}$outside -min 0     $egress_out
    set_input_delay  {*}$outside -max $half $egress_in
    set_input_delay  {*}$outside -min 0     $egress_in
}

# ----------------------------------------------------------------------------
# Reset and scan
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max $half $test_in
set_input_delay  {*}$outside -min 0     $test_in
set_output_delay {*}$outside -max $half $test_out
set_output_delay {*}$outside -min 0     $test_out
