# ============================================================================
# forwarding.sdc: forwarding partition constraints, flow and modes
# ============================================================================
# The flow reads this file as it is, with scan_en and test_mode left free.
# Mode files set sdc_mode to func, mbist or shift and then source it.

source /opt/signoff/sdc.tcl

if {![info exists ::sdc_mode]} { set ::sdc_mode flow }
set shift [expr {$::sdc_mode eq "shift"}]

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------
set period [expr {$shift ? 40.0 : 7.518}]
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup [expr {$shift ? 1.20 : 0.226}] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
if {$::sdc_mode ne "flow"} {
    # Both test pins are static in a mode: low in operation and memory test, high while shifting.
    set_case_analysis $shift [get_ports {test_mode scan_en}]
}

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------
# Timing views leave the driver out, because write_timing_model would fold it into every arc.
if {![info exists ::sdc_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Partition ports, half the period on each side
# ----------------------------------------------------------------------------
set outside [at_mean_arrival clk_core]
set half    [expr {$period / 2.0}]
set inputs  [all_inputs -no_clocks]

set_input_delay  {*}$outside -max $half $inputs
set_input_delay  {*}$outside -min 0.0   $inputs
set_output_delay {*}$outside -max $half [all_outputs]
set_output_delay {*}$outside -min 0.0   [all_outputs]
