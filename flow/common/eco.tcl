# ============================================================================
# eco.tcl: last timing and electrical repairs on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The repairs start from the routed database of the base flow.
set base [file join [file dirname $::env(RESULTS_DIR)] base]
file mkdir $::env(RESULTS_DIR)
foreach file {5_route.odb 5_route.sdc} { file copy -force $base/$file $::env(RESULTS_DIR)/$file }
load_design 5_route.odb 5_route.sdc
source $::env(FLOW_COMMON)/lib.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.10}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 0.05}]

# ----------------------------------------------------------------------------
# Parasitics as sign-off extracts them
# ----------------------------------------------------------------------------
# The sign-off command's parasitics of the base layout, one file a corner. The
# flow's own extraction read 0.13 ns more setup slack than sign-off on the
# timekeeping partition.
set parasitics [file join $::env(RESULTS_DIR) signoff_parasitics]
exec sh -c "cd $::env(FLOW_ROOT) && signoff run signoff/$::env(DESIGN_NAME).toml -D variant=base \
    --only parasitics --out $parasitics" >@ stdout 2>@ stderr
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $parasitics parasitics [dict get $corner_names $corner].spef]
}

puts "ECO start"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

remove_fillers

# ----------------------------------------------------------------------------
# Clock fanout and clock-pin slew
# ----------------------------------------------------------------------------
# The tree builder can leave a gated clock's first buffer with sixteen loads,
# over the library's fanout limit of 8, and a leaf with one far sink. Such a
# buffer is cloned on the same input, and the clone takes the loads of one
# half of its span.
set clock_slew [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 0.17}]
proc worst_load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [list [$net getName]]]] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    return $worst
}
set cloned 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] < 2} continue
    if {[llength $loads] <= 8 && [worst_load_slew $net] <= $clock_slew} continue
    set source [$driver getInst]
    if {![flow::is_buffer [$source getMaster]]} {
        utl::warn FLW 941 "[$net getName]: [llength $loads] clock loads behind [[$source getMaster] getName], not cloned"
        continue
    }
    set input_net ""
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
    }
    set ordered [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $loads]
    set half [lrange $ordered [expr {[llength $ordered] / 2}] end]
    set clone [odb::dbInst_create $block [$source getMaster] "[$source getName]_clone"]
    set clone_net [odb::dbNet_create $block "[$net getName]_clone"]
    $clone_net setSigType CLOCK
    foreach iterm [$clone getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $input_net } elseif {[$iterm isOutputSignal]} { $iterm connect $clone_net }
    }
    set x 0
    set y 0
    foreach iterm $half {
        $iterm disconnect
        $iterm connect $clone_net
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    $clone setLocation [expr {$x / [llength $half]}] [expr {$y / [llength $half]}]
    $clone setPlacementStatus PLACED
    incr cloned
}
utl::info FLW 940 "Clock buffers cloned for fanout or slew: $cloned"
global_connect

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Scan chains are stitched after the flow buffers its ports, so a chain end can
# meet a flop directly. Such a port gets a buffer of its own beside it.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set direct 0
    foreach iterm [$net getITerms] {
        if {![flow::is_buffer [[$iterm getInst] getMaster]]} { set direct 1 }
    }
    if {!$direct} continue
    # The port keeps its net, whose name other tools expect to be the port's;
    # the logic moves to a new net behind the buffer.
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
    set inner_net [odb::dbNet_create $block port_inner_$name]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    foreach iterm [$net getITerms] {
        if {$input == [$iterm isInputSignal]} { $iterm disconnect; $iterm connect $inner_net }
    }
    if {$input} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner_net
    } else {
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm X] connect $net
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr buffered
}
utl::info FLW 943 "Ports given a buffer: $buffered"

# ----------------------------------------------------------------------------
# Slew, capacitance and timing
# ----------------------------------------------------------------------------
# The margins cover the change of parasitics when every wire is routed again
# (an SRAM output at 69 fF against 64 after a 20% margin).
repair_design -slew_margin 20 -cap_margin 40
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Route again
# ----------------------------------------------------------------------------
# An incremental route on the loaded database stopped on non-orthogonal guide
# wires (DRT-1010), so every signal wire is routed again from a new global route.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
source $::env(FASTROUTE_TCL)
pin_access
# A few gcells of overflow near the repaired pins are left to the detailed router.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -congestion_iterations 50 \
    -allow_congestion -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} { error "ECO: unrouted nets remain" }

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# The database goes out first: extraction drops the router's minimum-area
# patches from the wires in memory.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# The flow's extraction, for the record only: sign-off extracts again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_routed.spef
write_spef $spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
puts "ECO end"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
