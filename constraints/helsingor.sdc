# ============================================================================
# helsingor.sdc: chip top constraints, flow and modes
# ============================================================================
# The flow reads this file as it is, with scan_en and test_mode left free.
# Mode files set sdc_mode to func, mbist or shift and then source it.

source /opt/signoff/sdc.tcl

if {![info exists ::sdc_mode]} { set ::sdc_mode flow }
set shift [expr {$::sdc_mode eq "shift"}]

# A pin of every scan flop that one clock alone captures on. clk_core also
# reaches link and SPI registers through the test and memory clock muxes, so
# a register that two clocks reach is left out, and crossings into its scan
# input keep their bound.
proc scan_pins_of {clock pin} {
    set shared {}
    if {$clock ne "clk_shift"} {
        set owners {}
        foreach other {clk_core rx_clk tx_clk spi_sclk} {
            if {![llength [get_clocks -quiet $other]]} continue
            foreach cell [all_registers -cells -clock [get_clocks $other]] { dict incr owners [get_full_name $cell] }
        }
        dict for {name count} $owners { if {$count > 1} { lappend shared $name } }
    }
    set pins {}
    foreach cell [all_registers -cells -clock [get_clocks $clock]] {
        if {[get_full_name $cell] in $shared} continue
        set scan_pin [get_pins -quiet [get_full_name $cell]/SCD]
        if {![llength $scan_pin]} continue
        lappend pins {*}[get_pins [get_full_name $cell]/$pin]
    }
    return $pins
}

set link_inputs   [get_ports {rx_data[*] rx_valid rx_credit}]
set link_outputs  [get_ports {tx_data[*] tx_valid tx_credit}]
set spi_inputs    [get_ports {spi_mosi spi_cs_n}]
set board_outputs [get_ports {pps holdover irq}]
set test_inputs   [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {!$shift} {
    create_clock -name clk_core -period 7.518 [get_ports clk_core]
    create_clock -name rx_clk   -period 10.0  [get_ports rx_clk]
    create_clock -name tx_clk   -period 10.0  [get_ports tx_clk_in]
    create_clock -name spi_sclk -period 40.0  [get_ports spi_sclk]
    create_generated_clock -name tx_clk_out -source [get_ports tx_clk_in] -master_clock tx_clk \
        -divide_by 1 [get_ports tx_clk_out]

    set_clock_uncertainty -setup 0.226 [get_clocks clk_core]
    set_clock_uncertainty -setup 0.30  [get_clocks {rx_clk tx_clk tx_clk_out}]
    set_clock_uncertainty -setup 1.20  [get_clocks spi_sclk]
    set_clock_uncertainty -hold  0.05  [all_clocks]
} else {
    # Every domain runs from the clk_core pad through the test clock muxes.
    create_clock -name clk_core -period 40.0 [get_ports clk_core]
    create_generated_clock -name tx_clk_out -source [get_ports clk_core] -master_clock clk_core \
        -divide_by 1 [get_ports tx_clk_out]
    set_clock_uncertainty -setup 1.20 [all_clocks]
    set_clock_uncertainty -hold  0.05 [all_clocks]
}

if {$::sdc_mode eq "flow"} {
    # Test mode is free here, so the test clock muxes would pass clk_core into
    # every domain. A 40 ns shift clock on the same pad stands for that path
    # instead, which gives the chains hold repair without timing the link
    # domains at 133 MHz.
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        create_clock -name clk_shift -period 40.0 -add [get_ports clk_core]
    } else {
        # The tree builder refuses two clocks on one port (CTS-0114), so until the tree is built
        # the shift clock is virtual.
        create_clock -name clk_shift -period 40.0
    }
    set_clock_uncertainty -setup 1.20 [get_clocks clk_shift]
    set_clock_uncertainty -hold  0.05 [get_clocks clk_shift]

    # Only the shift clock takes the test muxes' clk_core input
    set_sense -type clock -stop_propagation -clocks [get_clocks clk_core] \
        [get_pins {u_clock_reset/u_*_test_mux/u_cell/A1 u_*_memory_clock_mux/u_test_mux/u_cell/A1}]

    # The shift clock never runs with the functional clocks: the test clock
    # muxes select one or the other.
    set_clock_groups -physically_exclusive -group [get_clocks clk_shift] \
        -group [get_clocks {clk_core rx_clk tx_clk tx_clk_out spi_sclk}]

    # Scan data leaves on tx_data only while shifting, where the shift clock
    # times it, so timekeeping's chain ends are not egress data here.
    set_false_path -from [get_clocks clk_core] -to [get_clocks tx_clk_out]

    # With both corners loaded the forwarded clock takes the fast pad delay
    # against slow data, and repair would pad the egress bundle for a hold miss
    # that one corner alone does not have. The mode files time it one corner
    # at a time, and the flow leaves it alone.
    set_false_path -to [get_clocks tx_clk_out]

    # The flops' scan inputs matter only while shifting, where the shift clock
    # times them. In operation the mode files hold scan_en low, which
    # deselects them. Timed here at 133 MHz, they made the hold repair for the
    # shift clock cost setup that no mode has. Crossings into them keep their
    # bounds below. They exist once scan is in.
    foreach clock {clk_core rx_clk tx_clk spi_sclk} {
        set scan_data_pins [scan_pins_of $clock SCD]
        if {[llength $scan_data_pins]} {
            set_false_path -from [get_clocks $clock] -to $scan_data_pins
        }
    }

    # While shifting, every scan flop takes its scan input, so the shift clock
    # does not time the functional inputs.
    set functional_data_pins [scan_pins_of clk_shift D]
    if {[llength $functional_data_pins]} {
        set_false_path -from [get_clocks clk_shift] -to $functional_data_pins
    }

    # scan_en and test_mode are static in every mode, where the mode files hold
    # them by case analysis, and a tester changes scan_en only between shift
    # and capture, away from the clock edge. The flow times their setup and
    # leaves out their hold, which against the ideal input edge asked for
    # 3.4 ns of delay cells on scan_en ahead of every scan flop (run close-2).
    set_false_path -hold -from $test_inputs
}

# ----------------------------------------------------------------------------
# Test pins and memory clock muxes
# ----------------------------------------------------------------------------
if {$::sdc_mode ne "flow"} {
    # Both test pins are static in a mode: low in operation and memory test, high while shifting.
    set_case_analysis $shift $test_inputs
}

if {!$shift} {
    set memory_test [expr {$::sdc_mode eq "mbist"}]
    set link_gates [get_pins {u_rx_memory_clock_mux/u_link_gate/B u_tx_memory_clock_mux/u_link_gate/B}]
    set core_gates [get_pins {u_rx_memory_clock_mux/u_core_gate/B u_tx_memory_clock_mux/u_core_gate/B}]
    # The link sides of both FIFO macros run on their link clocks in operation.
    set_case_analysis [expr {!$memory_test}] $link_gates
    # During the memory test the same glitch-free muxes switch them to clk_core.
    set_case_analysis $memory_test $core_gates
}

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------
# Board loads: 10 pF on the PPS, holdover, interrupt and MISO outputs, 5 pF
# on the egress link outputs and the forwarded clock.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {pps holdover irq spi_miso}]
set_load 5.0  [get_ports {tx_data[*] tx_valid tx_credit tx_clk_out}]
set_max_fanout 8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Ports in operation and memory test, against the pin
# ----------------------------------------------------------------------------
if {!$shift} {
    # Ingress link, against rx_clk
    set_input_delay -clock rx_clk -max 6.5 $link_inputs
    set_input_delay -clock rx_clk -min 1.0 $link_inputs

    # Egress link, against the forwarded clock
    set_output_delay -clock tx_clk_out -max 6.5 $link_outputs
    set_output_delay -clock tx_clk_out -min 1.0 $link_outputs

    # SPI, mode 0: MOSI sampled and MISO launched on the rising edge
    set_input_delay  -clock spi_sclk -max 16.0 $spi_inputs
    set_input_delay  -clock spi_sclk -min 0.0  $spi_inputs
    set_output_delay -clock spi_sclk -max 16.0 [get_ports spi_miso]
    set_output_delay -clock spi_sclk -min 0.0  [get_ports spi_miso]

    # Board outputs valid 12 ns after the clk_core pin edge
    set_output_delay -clock clk_core -max -4.482 $board_outputs
    set_output_delay -clock clk_core -min 0.0    $board_outputs
}

# ----------------------------------------------------------------------------
# Ports while shifting, against the pin
# ----------------------------------------------------------------------------
if {$shift} {
    # Scan data enters on rx_data[7:0] and leaves on tx_data[7:0], each with
    # 16 ns of the 40 ns shift period outside the chip. Other ports get the same.
    set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_name $port }] \
        {^(clk_core|rx_clk|tx_clk_in|spi_sclk|rst_n|test_mode|scan_en)$}]
    set_input_delay  -clock clk_core -max 16.0 [get_ports $inputs]
    set_input_delay  -clock clk_core -min 0.0  [get_ports $inputs]
    set outputs [lsearch -all -inline -not [lmap port [all_outputs] { get_name $port }] tx_clk_out]
    set_output_delay -clock clk_core -max 16.0 [get_ports $outputs]
    set_output_delay -clock clk_core -min 0.0  [get_ports $outputs]
}

if {$::sdc_mode eq "flow"} {
    # Scan data enters on rx_data as in the shift mode, so that hold repair
    # pads the branch into forwarding's scan inputs while the ingress capture
    # keeps its own budget. Set ahead of the ingress delays, which replace
    # every earlier delay on the port, it was lost, and the branch reached
    # sign-off unpadded (-2.359 ns, run close-2).
    set_input_delay -clock clk_shift -max 16.0 -add_delay [get_ports {rx_data[*]}]
    set_input_delay -clock clk_shift -min 0.0  -add_delay [get_ports {rx_data[*]}]
}

# ----------------------------------------------------------------------------
# Scan inputs outside shift
# ----------------------------------------------------------------------------
if {!$shift && $::sdc_mode ne "flow"} {
    # scan_en is held low by case analysis in this mode, so every scan flop
    # takes D and its scan input carries nothing. The shift mode times them.
    # Only paths within the capturing clock are cut, so that crossings into
    # scan inputs keep their bounds. The synthesized netlist has no scan flops yet.
    foreach clock {clk_core rx_clk tx_clk spi_sclk} {
        set scan_data_pins [scan_pins_of $clock SCD]
        if {[llength $scan_data_pins]} {
            set_false_path -from [get_clocks $clock] -to $scan_data_pins
        }
    }
}

if {$shift} {
    # scan_en is held high by case analysis while shifting, so every scan flop
    # takes its scan input and its data input carries nothing. The other
    # modes time them.
    set functional_data_pins [scan_pins_of clk_core D]
    if {[llength $functional_data_pins]} {
        set_false_path -to $functional_data_pins
    }
}

# ----------------------------------------------------------------------------
# Static and asynchronous inputs
# ----------------------------------------------------------------------------
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
set_input_delay -clock [expr {$::sdc_mode eq "flow" ? "clk_shift" : "clk_core"}] 0.0 $test_inputs

# rst_n is asynchronous and each domain's synchronizer cleans its release.
# Its delay is bounded to the core period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {$shift ? 40.0 : 7.518}]
# No removal check on an asynchronous reset
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
if {!$shift} {
    # A crossing passes a synchronizer or a Gray-coded pointer. Its delay is
    # bounded to the shorter period of the two, so that successive codes keep
    # their order, and it has no hold check.

    # RX FIFO write pointer, commit and discard counts, arrival count into the core
    set_max_delay -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk_core] 7.518
    # Hold is not checked on a synchronized crossing
    set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk_core]

    # rx_data also feeds forwarding's scan inputs, which forwarding deselects
    # while scan_en is low, so in operation the bits only have to settle
    # within two ingress periods. The shift mode's hold on the same pins asks
    # for over 2.4 ns of delay after the pad, more than one window leaves
    # after the 6.5 ns input delay (run close-2).
    # On the hardened block the pins are endpoints; in a flat netlist they are
    # hierarchical pins, which a path passes through to the scan flops.
    set scan_in_pins [get_pins -quiet {u_forwarding/scan_in[*]}]
    if {[llength $scan_in_pins] && [get_property [lindex $scan_in_pins 0] is_hierarchical]} {
        set_max_delay -ignore_clock_latency -from [get_ports {rx_data[*]}] -through $scan_in_pins 20.0
    } else {
        set_max_delay -ignore_clock_latency -from [get_ports {rx_data[*]}] -to $scan_in_pins 20.0
    }

    # RX read pointer, credit count and port reset toward the ingress side
    set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk] 7.518
    # Hold is not checked on a synchronized crossing
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]

    # TX FIFO write pointer, grants and port reset toward the egress side
    set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tx_clk] 7.518
    # Hold is not checked on a synchronized crossing
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tx_clk]

    # TX read pointer, residence count and port B collar flags into the core
    set_max_delay -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks clk_core] 7.518
    # Hold is not checked on a synchronized crossing
    set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks clk_core]

    # SPI request toggle and write word into the core
    set_max_delay -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk_core] 7.518
    # Hold is not checked on a synchronized crossing
    set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk_core]

    # Acknowledge toggle and read word, held until the SPI side takes them
    set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sclk] 7.518
    # Hold is not checked on a synchronized crossing
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sclk]

    # Router credits captured on rx_clk into the egress port
    set_max_delay -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks tx_clk] 10.0
    # Hold is not checked on a synchronized crossing
    set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks tx_clk]
}
