# ============================================================================
# post_cts.tcl: top constraints on the built tree, then repair
# ============================================================================

source $::env(FLOW_COMMON)/lib.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3

# ----------------------------------------------------------------------------
# Partition clock pins ahead by the partitions' own insertion delay
# ----------------------------------------------------------------------------
# The tree builder balances a partition's clock pin with the top's registers,
# so the partition's registers would run its own insertion delay late. Each pin
# is driven instead from the highest tree net that still arrives no earlier
# than the pin's arrival less that delay, through a buffer of its own.
proc advance_partition_clock {partition latency} {
    set block [ord::get_db_block]
    set inst  [$block findInst $partition]
    set iterm [$inst findITerm clk_core]
    set target [expr {[get_property [get_pins $partition/clk_core] arrival_max_rise] - $latency}]

    set net [$iterm getNet]
    set chosen ""
    while 1 {
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq "" || ![flow::is_buffer [[$driver getInst] getMaster]]} break
        set input ""
        foreach candidate [[$driver getInst] getITerms] { if {[$candidate isInputSignal]} { set input $candidate } }
        set input_pin [get_pins "[[$input getInst] getName]/[[$input getMTerm] getName]"]
        if {[get_property $input_pin arrival_max_rise] < $target} break
        set net [$input getNet]
        set loads 0
        foreach candidate [$net getITerms] { if {[$candidate isInputSignal]} { incr loads } }
        if {$loads < 8} { set chosen $net }
    }
    if {$chosen eq ""} {
        utl::warn FLW 921 "$partition: no tree net within its insertion delay of [format %.3f $latency] ns"
        return
    }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${partition}_clock_advance]
    set pin_net [odb::dbNet_create $block ${partition}_clock_advanced]
    $pin_net setSigType CLOCK
    [$buffer findITerm A] connect $chosen
    [$buffer findITerm X] connect $pin_net
    $iterm disconnect
    $iterm connect $pin_net
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    utl::info FLW 922 "$partition: clock pin driven from [$chosen getName], [format %.3f $latency] ns ahead"
}

foreach partition {forwarding timekeeping} {
    set channel [open [file join $::env(PARTITION_VIEWS) ${partition}_slow_latency.txt]]
    set latency [string trim [read $channel]]
    close $channel
    advance_partition_clock u_$partition $latency
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach partition {forwarding timekeeping} {
    puts [format "u_%s/clk_core arrival %.3f ns" $partition \
        [get_property [get_pins u_$partition/clk_core] arrival_max_rise]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing_helper

# A hold buffer can land far from any free row of the top's sparse core, so
# the legalizer gets a wider search when the default one fails.
if {[catch {detailed_placement} message]} {
    utl::warn FLW 920 "detailed placement failed ($message), retried with a wider search"
    detailed_placement -max_displacement {3000 800}
}
check_placement -verbose
