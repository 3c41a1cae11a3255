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

if {$::sdc_mode eq "flow"} {
    # The test pins are free here. They switch only while the chip shifts at 40 ns, so a shift
    # clock on the same port times them, and the scan enable's wide fanout is not held to 133 MHz.
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        create_clock -name clk_shift -period 40.0 -add [get_ports clk_core]
    } else {
        # The tree builder refuses two clocks on one port (CTS-0114), so until the tree is built
        # the shift clock is virtual.
        create_clock -name clk_shift -period 40.0
    }
    set_clock_uncertainty -setup 1.20 [get_clocks clk_shift]
    set_clock_uncertainty -hold  0.05 [get_clocks clk_shift]

    # One clock or the other runs, never both
    set_clock_groups -physically_exclusive -group [get_clocks clk_shift] -group [get_clocks clk_core]
}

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
# The top drives every partition input from a buffer at the pin and gives
# every partition output a buffer at the pin as its only load, so the driver
# above and this load stand for the top's short pin nets.
set_load 0.015 [all_outputs]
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
set test_inputs [get_ports {test_mode scan_en}]
set inputs  {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {test_mode scan_en}} { lappend inputs $port }
}

set_input_delay  {*}$outside -max $half $inputs
set_input_delay  {*}$outside -min 0.0   $inputs
set_output_delay {*}$outside -max $half [all_outputs]
set_output_delay {*}$outside -min 0.0   [all_outputs]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
if {$::sdc_mode eq "flow"} {
    set_input_delay -clock clk_shift -max 20.0 $test_inputs
    set_input_delay -clock clk_shift -min 0.0  $test_inputs
} else {
    set_input_delay {*}$outside -max $half $test_inputs
    set_input_delay {*}$outside -min 0.0   $test_inputs
}
