# ============================================================================
# post_cts.tcl: top constraints on the built tree, then repair
# ============================================================================

source $::env(FLOW_COMMON)/lib.tcl
source $::env(FLOW_COMMON)/spares.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Tree buffers over the fanout limit or with a slow sink
if {[flow::split_clock_fanout 0.15]} { detailed_placement }

# The built tree, kept for a rerun of what follows
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# ----------------------------------------------------------------------------
# Partition clock trunks
# ----------------------------------------------------------------------------
# The partitions' registers sit behind their own insertion delay, which the
# tree builder does not see. Each partition's clock pin gets a trunk of its own
# from the root buffer, and whichever side arrives early, the top's tree or a trunk, is
# delayed until the partition's registers and the top's meet on average.
set block [flow::block]
set root [flow::net_of [$block findInst u_pad_clk_core] p2c]
set trunk_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set latency {}
foreach partition {forwarding timekeeping} {
    set channel [open [file join $::env(PARTITION_VIEWS) ${partition}_slow_latency.txt]]
    dict set latency u_$partition [string trim [read $channel]]
    close $channel
}

# A new cell can land in a partition's keep-out, where the default search
# finds no row.
proc legalize {} {
    if {[catch {detailed_placement} message]} {
        utl::warn FLW 926 "detailed placement failed ($message), retried with a wider search"
        detailed_placement -max_displacement {3000 800}
    }
}

proc add_stage {master name input x y} {
    set block [flow::block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [flow::to_dbu [flow::snap_x [flow::um $x]]] [flow::to_dbu [flow::snap_y [flow::um $y]]]
    $inst setPlacementStatus PLACED
    return $net
}

# A buffer chain with a stage every 400 um, from a net to a point
proc add_chain {input from_x from_y to_x to_y stem last_name} {
    set step [flow::to_dbu 400.0]
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set stages [expr {max(1, int(ceil(double($length) / $step)))}]
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set net $input
    for {set index 1} {$index <= $stages} {incr index} {
        set fraction [expr {double($index) / $stages}]
        lassign [flow::into_core [expr {$from_x + $fraction * ($to_x - $from_x)}] \
            [expr {$from_y + $fraction * ($to_y - $from_y)}]] x y
        set name [expr {$index == $stages ? $last_name : "${stem}_$index"}]
        set net [add_stage $master $name $net $x $y]
    }
    return $net
}

# The root buffer
# The pad stands below timekeeping, so the nearest free row is far from it.
# Every branch starts from one buffer there, and the pad drives that one
# wire: with the trunks, the top's tree and the shift taps on its own net,
# the pad's output reached 1.222 ns against its 1.2 ns at the slow corner
# (run close-2).
set pad_pin [[$block findInst u_pad_clk_core] findITerm p2c]
set pad_box [$pad_pin getBBox]
lassign [flow::into_core [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}] [$pad_box yMax]] root_x root_y
set pad_loads {}
foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} { lappend pad_loads $iterm }
}
set root [add_stage $trunk_buffer clk_core_root $root $root_x $root_y]
foreach iterm $pad_loads {
    $iterm disconnect
    $iterm connect $root
}
legalize
lassign [[$block findInst clk_core_root] getLocation] root_x root_y
utl::info FLW 929 [format "clk_core root buffer at (%.1f, %.1f) um" [flow::um $root_x] [flow::um $root_y]]

# A trunk from the root to each partition's pin
set trunks {}
foreach name [dict keys $latency] {
    set iterm [[$block findInst $name] findITerm clk_core]
    lassign [flow::into_core {*}[flow::outside_point [$block findInst $name] $iterm [expr {$::env(BLOCK_HALO) + 2.0}]]] pin_x pin_y
    set net [add_chain $root $root_x $root_y $pin_x $pin_y ${name}_clock_trunk ${name}_clock_trunk_end]
    $iterm disconnect
    $iterm connect $net
    dict set trunks $name ${name}_clock_trunk_end
    utl::info FLW 923 "$name: clock trunk from the root"
}

# The top's own tree moves behind one net, so that it can be delayed as a whole
set trunk_inputs {}
foreach iterm [$root getITerms] {
    if {[string match *_clock_trunk* [[$iterm getInst] getName]]} { lappend trunk_inputs [[$iterm getInst] getName] }
}
set top_net [odb::dbNet_create $block clk_core_top_tree]
$top_net setSigType CLOCK
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in $trunk_inputs} continue
    $iterm disconnect
    $iterm connect $top_net
}
# The top's root buffer stands beside the tree's own first buffer.
set tree_load [lindex [$top_net getITerms] 0]
foreach iterm [$top_net getITerms] {
    if {[string match clkbuf_0_* [[$iterm getInst] getName]]} { set tree_load $iterm }
}
lassign [[$tree_load getInst] getLocation] tree_x tree_y
set top_driver [add_chain $root $root_x $root_y $tree_x $tree_y clk_core_top_trunk clk_core_top_root]
foreach iterm [$top_net getITerms] {
    $iterm disconnect
    $iterm connect $top_driver
}
odb::dbNet_destroy $top_net
global_connect
legalize

# ----------------------------------------------------------------------------
# Shift clocks
# ----------------------------------------------------------------------------
# While shifting, the link and SPI domains run from clk_core through the test
# clock muxes. Fed from a leaf of the top's tree, behind its delay cells, the
# link domains' registers were clocked up to 2.4 ns after the core's (run
# close-1), and every chain crossing between the domains needed hold buffers.
# Each mux's clk_core input now takes a chain of its own from the root, ending
# beside the mux, and delayed, once the top is balanced, until the domain's
# registers meet the top's on average.
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return [concat $loads [$net getBTerms]]
}

# Tree buffers left without a load go, up to the first shared net.
proc prune_unloaded {net} {
    while {$net ne "NULL" && ![llength [loads_of $net]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} break
        set input [[$driver findITerm A] getNet]
        utl::info FLW 927 "shift clock: [$driver getName] left without a load, removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

proc delay_before {iterm cell_name} {
    set net [$iterm getNet]
    $iterm disconnect
    lassign [[$iterm getInst] getLocation] x y
    $iterm connect [add_stage [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] $cell_name $net $x $y]
    legalize
    estimate_parasitics -placement
}

proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
}

set shift_muxes {
    u_clock_reset/u_rx_test_mux/u_cell  rx_clk
    u_clock_reset/u_tx_test_mux/u_cell  tx_clk
    u_clock_reset/u_spi_test_mux/u_cell spi_sclk
}
foreach {mux domain} $shift_muxes {
    set inst [$block findInst $mux]
    if {$inst eq "NULL"} { error "shift clock: no $mux" }
    set core_input [$inst findITerm A1]
    set old_net [$core_input getNet]
    lassign [$inst getLocation] mux_x mux_y
    set stem [lindex [split $mux /] 1]
    set tap [add_chain $root $root_x $root_y $mux_x $mux_y ${stem}_shift_trunk ${stem}_shift_tap]
    $core_input disconnect
    $core_input connect $tap
    prune_unloaded $old_net
}
legalize

# Mean arrival of the top's own rising-edge registers on clk_core in
# operation. With test_mode free, clk_core also reaches the link and SPI
# domains through the test muxes and their shift trunks, which put the mean
# 0.9 ns late against the routed layout (run close-3, release 1.0).
proc top_arrival {} {
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set others {}
    foreach pin [all_registers -clock_pins -clock [get_clocks {rx_clk tx_clk tx_clk_out spi_sclk}]] {
        dict set others [get_full_name $pin] 1
    }
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk_core]] {
        set name [get_full_name $pin]
        if {[string match u_forwarding/* $name] || [string match u_timekeeping/* $name] || [dict exists $others $name]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    unset_case_analysis [get_ports {test_mode scan_en}]
    return [expr {$count ? $total / $count : 0.0}]
}

proc partition_arrival {name latency} {
    return [expr {[get_property [get_pins $name/clk_core] arrival_max_rise] + $latency}]
}

# Delay cells, on the top's root until no partition's registers are later
# than the top's, then on each partition's trunk until it is within half a
# delay cell of them
proc delay_ahead_of {inst_name cell_name} {
    set inst [[flow::block] findInst $inst_name]
    set input [$inst findITerm A]
    set net [$input getNet]
    $input disconnect
    lassign [$inst getLocation] x y
    $input connect [add_stage [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] $cell_name $net $x $y]
    legalize
    estimate_parasitics -placement
}

set delays 0
estimate_parasitics -placement
for {set round 0} {$round < 20} {incr round} {
    set top [top_arrival]
    set latest [tcl::mathfunc::max {*}[lmap name [dict keys $latency] { partition_arrival $name [dict get $latency $name] }]]
    utl::info FLW 924 [format "Clock balance: top registers at %.3f ns, latest partition registers at %.3f ns" $top $latest]
    if {$latest - $top < 0.10} break
    delay_ahead_of clk_core_top_root clk_core_top_delay_$round
    incr delays
}
foreach name [dict keys $latency] {
    set previous_gap 1e9
    for {set round 0} {$round < 20} {incr round} {
        set gap [expr {[top_arrival] - [partition_arrival $name [dict get $latency $name]]}]
        utl::info FLW 924 [format "Clock balance: %s registers %.3f ns ahead of the top's" $name $gap]
        if {$gap < 0.10 || $gap >= $previous_gap} break
        set previous_gap $gap
        delay_ahead_of [dict get $trunks $name] ${name}_clock_delay_$round
        incr delays
    }
}
# ----------------------------------------------------------------------------
# FIFO memory clocks
# ----------------------------------------------------------------------------
# The tree builder gives the FIFO macros' core-side clock pins a macro tree of
# their own, which reached them 0.5 ns ahead of the top's registers at the
# slow corner (release 1.0). Their read paths had 1.5 ns to spare, so a
# buffer at the pins and delay cells ahead of it bring them to the
# registers' mean.
proc core_clock_pins {inst} {
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set pins {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![string match *CLK [get_name $pin]]} continue
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        set link_clocks [lmap clock $clocks { expr {$clock in {rx_clk tx_clk tx_clk_out spi_sclk} ? $clock : [continue]} }]
        if {"clk_core" in $clocks && ![llength $link_clocks]} { lappend pins $pin }
    }
    unset_case_analysis [get_ports {test_mode scan_en}]
    return $pins
}

foreach inst [flow::macros *_fifo_ram*] {
    set pins [core_clock_pins $inst]
    if {![llength $pins]} { error "FIFO clocks: [$inst getName] has no pin on clk_core without a link clock" }
    set iterms [lmap pin $pins { $inst findITerm [get_name $pin] }]
    set previous_gap 1e9
    for {set round 0} {$round < 12} {incr round} {
        set_case_analysis 0 [get_ports {test_mode scan_en}]
        set arrival [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
        unset_case_analysis [get_ports {test_mode scan_en}]
        set gap [expr {[top_arrival] - $arrival}]
        utl::info FLW 929 [format "FIFO clocks: %s pins %.3f ns ahead of the top's registers" [$inst getName] $gap]
        if {$gap < 0.15 || $gap >= $previous_gap} break
        set previous_gap $gap
        # A buffer at the pins keeps their clock edge sharp, and delay cells
        # go ahead of it.
        set stem [string map {/ _} [$inst getName]]
        if {$round == 0} {
            set net [[lindex $iterms 0] getNet]
            lassign [flow::into_core {*}[flow::outside_point $inst [lindex $iterms 0] [expr {$::env(BLOCK_HALO) + 2.0}]]] x y
            set stage [add_stage [[ord::get_db] findMaster sg13g2_buf_4] ${stem}_clock_buffer $net $x $y]
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $stage
            }
        } else {
            set buffer_input [[[flow::block] findInst ${stem}_clock_buffer] findITerm A]
            set net [$buffer_input getNet]
            lassign [[[flow::block] findInst ${stem}_clock_buffer] getLocation] x y
            $buffer_input disconnect
            $buffer_input connect [add_stage [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] ${stem}_clock_delay_$round $net $x $y]
        }
        legalize
        estimate_parasitics -placement
        incr delays
    }
}

# ----------------------------------------------------------------------------
# Shift clock balance
# ----------------------------------------------------------------------------
# The insertion delay from a mux to its domain's registers is read with the
# mux held on its link input: the test pin is data, and its arrival through
# the mux would otherwise count as the registers' clock arrival.
foreach {mux domain} $shift_muxes {
    set core_input [[$block findInst $mux] findITerm A1]
    set tap_name [lindex [split $mux /] 1]_shift_tap
    set_case_analysis 0 [get_ports test_mode]
    set registers [all_registers -clock_pins -clock [get_clocks $domain]]
    set insertion [expr {[mean_arrival $registers] - [get_property [get_pins $mux/A0] arrival_max_rise]}]
    unset_case_analysis [get_ports test_mode]

    set previous_gap 1e9
    for {set round 0} {$round < 20} {incr round} {
        set shift_arrival [expr {[get_property [get_pins $mux/A1] arrival_max_rise] + $insertion}]
        set gap [expr {[top_arrival] - $shift_arrival}]
        utl::info FLW 928 [format "Shift clock: %s registers %.3f ns ahead of the top's (insertion %.3f ns)" \
            $domain $gap $insertion]
        if {$gap < 0.10 || $gap >= $previous_gap} break
        set previous_gap $gap
        delay_before $core_input ${tap_name}_delay_$round
        incr delays
    }
}
utl::info FLW 925 "Clock balance: $delays delay cells"
global_connect
estimate_parasitics -placement
foreach name [dict keys $latency] {
    puts [format "%s/clk_core arrival %.3f ns, registers at %.3f ns; top registers at %.3f ns" $name \
        [get_property [get_pins $name/clk_core] arrival_max_rise] \
        [partition_arrival $name [dict get $latency $name]] [top_arrival]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
utl::info FLW 963 "Spare flops held on the built tree: [flow::hold_spare_flops]"
repair_timing_helper
flow::follow_diodes

# A hold buffer can land far from any free row of the top's sparse core, so
# the legalizer gets a wider search when the default one fails.
if {[catch {detailed_placement} message]} {
    utl::warn FLW 920 "detailed placement failed ($message), retried with a wider search"
    detailed_placement -max_displacement {3000 800}
}
check_placement -verbose
