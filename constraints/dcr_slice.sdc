# Slice constraints

source /opt/signoff/sdc.tcl

# Mode: func (default), mbist or shift; the layout flow reads func with scan_en free
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
set layout_flow [expr {[info exists ::env(DCR_LAYOUT_FLOW)] && $::env(DCR_LAYOUT_FLOW) eq "1"}]
if {$mode ni {func mbist shift}} {
    error "dcr_slice.sdc: unknown mode '$mode'"
}

# core_clk
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 889
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the macros by 10%: their Liberty is a typical view at every corner.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Test control
if {$mode eq "shift"} {
    # Hold scan_en high so that shift paths through SI are timed and capture paths are not.
    set_case_analysis 1 [get_ports scan_en]
} elseif {$layout_flow} {
    # Leave scan_en free in the layout flow, so that repair sees the shift paths through SI and fixes their hold.
    set_case_analysis 0 [get_ports test_mode]
    # Cut scan_en itself there: it changes only in shift, which sign-off times with scan_en held high.
    set_false_path -from [get_ports scan_en]
} else {
    # Hold scan_en and test_mode low: the scan muxes and the test bypasses are idle in func and mbist.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Port budgets from the mean clock arrival
set outside [at_mean_arrival core_clk]

# Each pixel input comes from a link stage register in the top, through its clock to output
# and the repeated channel wire, so at least 3% of the func period passes outside in every
# mode. The top's own timing and flat timing hold it to that.
set pixel_inputs [get_ports {pxi_valid pxi_sol pxi_data*}]
set pixel_min [expr {0.03 * 889}]
if {$mode eq "shift"} {
    set inputs [get_ports -filter "direction == input" {pxo_* krn_* lin_* ctab_* bist_* core_rst_n test_mode scan_in*}]
    set outputs [all_outputs]
    set_input_delay {*}$outside -max [expr {0.5 * $period}] $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_input_delay {*}$outside -max [expr {0.5 * $period}] $pixel_inputs
    set_input_delay {*}$outside -min $pixel_min $pixel_inputs
    set_output_delay {*}$outside -max [expr {0.5 * $period}] $outputs
    set_output_delay {*}$outside -min 0 $outputs
} else {
    # Pixel links
    set pixel_outputs [get_ports {pxi_ready pxo_valid pxo_sol pxo_data*}]
    set_input_delay {*}$outside -max [expr {0.80 * $period}] $pixel_inputs
    set_input_delay {*}$outside -min $pixel_min $pixel_inputs
    set_output_delay {*}$outside -max [expr {0.80 * $period}] $pixel_outputs
    set_output_delay {*}$outside -min 0 $pixel_outputs

    # Output link ready, used by the skid in the cycle it arrives
    set_input_delay {*}$outside -max [expr {0.60 * $period}] [get_ports pxo_ready]
    set_input_delay {*}$outside -min 0 [get_ports pxo_ready]

    # Control, reset and scan data
    set control_inputs [get_ports -filter "direction == input" {krn_* lin_* ctab_* bist_* core_rst_n scan_in*}]
    set control_outputs [get_ports -filter "direction == output" {krn_* lin_* met_* bist_* scan_out*}]
    set_input_delay {*}$outside -max [expr {0.55 * $period}] $control_inputs
    set_input_delay {*}$outside -min 0 $control_inputs
    set_output_delay {*}$outside -max [expr {0.55 * $period}] $control_outputs
    set_output_delay {*}$outside -min 0 $control_outputs
}
