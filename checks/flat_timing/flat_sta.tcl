# ============================================================================
# flat_sta.tcl: one mode and corner of the chip, timed flat
# ============================================================================

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set out        $::env(FLAT_OUT)
set partitions $::env(FLAT_PARTITIONS)

file mkdir $out
set summary [open $out/summary.tsv w]

proc record {args} {
    puts $::summary [join $args \t]
    flush $::summary
}

proc stop {message} {
    record error $message
    puts "FLAT-ERROR: $message"
    exit 1
}

proc level_of {name} {
    foreach {instance module} $::partitions {
        if {[string first "$instance/" $name] == 0} { return $module }
    }
    return top
}

record mode $mode
record corner $corner

# ----------------------------------------------------------------------------
# Liberty and netlists
# ----------------------------------------------------------------------------
foreach liberty $::env(FLAT_LIBERTY) { read_liberty $liberty }
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
if {[catch {with_output_to_variable linking { link_design -no_black_boxes $::env(FLAT_TOP) }} message]} {
    stop "link: $message"
}
puts $linking
if {![sta::network_is_linked]} {
    set missing [lsort -unique [regexp -all -inline {module \S+ not found} $linking]]
    stop "link: [expr {$missing eq "" ? "no network was linked" : [join $missing {, }]}]"
}

# A partition left as a black box would hide its paths, so each must link to
# its own netlist.
foreach {instance module} $partitions {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || ![get_property $cell is_hierarchical]} {
        stop "$instance is not linked to a netlist of $module"
    }
    if {[get_property $cell ref_name] ne $module} {
        stop "$instance is linked to [get_property $cell ref_name], not $module"
    }
    set leaves [llength [get_cells -quiet $instance/*]]
    if {$leaves == 0} { stop "$instance ($module) holds no cells" }
    record cells $module $leaves
}
record cells all [sta::network_leaf_instance_count]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The top's parasitics come first: read after a partition's, they replace the
# inner segments of the nets that cross its boundary.
foreach {path spef} $::env(FLAT_SPEF) {
    if {$path eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

# Drivers without parasitics are allowed only on a net with no load and on
# the pad side of the ring, where a port meets its pad.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set exempt 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} { continue }
    if {[get_ports -quiet $name] ne ""} {
        incr exempt
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { stop "unannotated driver $name not found" }
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]}]
    if {$loads == 0 || [get_ports -quiet -of_objects $net] ne ""} {
        incr exempt
        continue
    }
    incr unannotated
    if {$unannotated <= 20} { record unannotated_driver $name }
}
record unannotated $unannotated $exempt

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
source $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
record clocks [llength [all_clocks]] $::env(FLAT_CLOCKS)

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out/worst_max.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/worst_min.rpt
with_output_to_variable setup_report { check_setup -verbose }
set report [open $out/check_setup.rpt w]
puts $report $setup_report
close $report

# A forwarded clock's own output port carries no output delay.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
set count 0
foreach line [split $unconstrained \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} { continue }
    if {[get_ports -quiet $name] ne "" && $name in $clock_sources} { continue }
    incr count
    if {$count <= 20} { record unconstrained_endpoint $name }
}
record unconstrained $count

with_output_to_variable unclocked { check_setup -no_clock }
set count 0
foreach line [split $unclocked \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} { continue }
    incr count
    if {$count <= 20} { record unclocked_pin $name }
}
record unclocked $count

# ----------------------------------------------------------------------------
# Slack by level of start and end point
# ----------------------------------------------------------------------------
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
    array unset worst
    array unset failing
    array unset total
    set endpoints 0
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        if {$slack eq "INF" || $slack eq ""} { continue }
        set end [get_full_name [get_property $path_end endpoint]]
        set start [get_full_name [get_property $path_end startpoint]]
        set class "[level_of $start]>[level_of $end]"
        foreach key [list all $class] {
            if {![info exists worst($key)] || $slack < $worst($key)} { set worst($key) $slack }
            if {$slack < 0} {
                set failing($key,$end) 1
                set total($key) [expr {[info exists total($key)] ? $total($key) + $slack : $slack}]
            }
        }
        incr endpoints
    }
    record endpoints $side $endpoints
    if {$endpoints == 0} { stop "no $side path was timed" }
    foreach key [lsort [array names worst]] {
        set count [llength [array names failing "$key,*"]]
        set tns [expr {[info exists total($key)] ? $total($key) : 0.0}]
        record slack $side $key [format %.4f $worst($key)] $count [format %.4f $tns]
    }
}

# ----------------------------------------------------------------------------
# Paths across each partition's boundary
# ----------------------------------------------------------------------------
foreach {instance module} $partitions {
    set boundary [get_pins $instance/*]
    foreach side {max min} {
        set ends [find_timing_paths -through $boundary -path_delay $side \
            -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
        set listed {}
        foreach path_end $ends {
            lappend listed [list [get_property $path_end slack] \
                [get_full_name [get_property $path_end startpoint]] \
                [get_full_name [get_property $path_end endpoint]]]
        }
        set listed [lsort -real -index 0 $listed]
        if {$listed eq ""} { record crossing $side $module none - - }
        foreach item [lrange $listed 0 4] {
            record crossing $side $module [format %.4f [lindex $item 0]] {*}[lrange $item 1 2]
        }
        report_checks -through $boundary -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
            -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
            > $out/crossing_${module}_${side}.rpt
    }
}

# ----------------------------------------------------------------------------
# Pulse width
# ----------------------------------------------------------------------------
with_output_to_variable pulse { report_check_types -min_pulse_width -violators }
set count [regexp -all {VIOLATED} $pulse]
record pulse_width_violations $count
set report [open $out/pulse_width.rpt w]
puts $report $pulse
close $report

# ----------------------------------------------------------------------------
# Clock insertion at every register and memory clock pin
# ----------------------------------------------------------------------------
# Clock gates are tree nodes, not sinks, and are left out. Each path at a
# sink's rising pin edge carries its clock and source edge in its tag.
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_clock_gate]} { continue }
    dict set sinks [get_full_name $pin] register
}
foreach cell [get_cells -hierarchical -filter "is_memory==1"] {
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock==1"] {
        dict set sinks [get_full_name $pin] memory
    }
}

set unclocked_sinks 0
set latency [open $out/latency.tsv w]
puts $latency "pin\tlevel\tkind\tclock\tedge\tearly_ns\tlate_ns\tslew_ns"
foreach {name kind} $sinks {
    set pin [get_pins $name]
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    array unset arrival
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set fields [split [$path tag]]
            set at [lsearch -exact $fields "(clock"]
            if {$at < 2} { continue }
            set clock [lindex $fields [expr {$at - 2}]]
            set edge [expr {[lindex $fields [expr {$at - 1}]] eq "^" ? "rise" : "fall"}]
            set edge_time [expr {$edge eq "rise" ? [lindex [sta::Clock_waveform [get_clocks $clock]] 0]
                                                 : [lindex [sta::Clock_waveform [get_clocks $clock]] 1]}]
            set time [expr {([$path arrival] - $edge_time) * 1e9}]
            set key "$clock,$edge,$side"
            if {![info exists arrival($key)] ||
                ($side eq "min" ? $time < $arrival($key) : $time > $arrival($key))} {
                set arrival($key) $time
            }
        }
        $paths finish
    }
    set slew [get_property $pin slew_max]
    set found 0
    foreach key [array names arrival "*,max"] {
        lassign [split $key ,] clock edge
        if {![info exists arrival($clock,$edge,min)]} { continue }
        puts $latency [join [list $name [level_of $name] $kind $clock $edge \
            [format %.4f $arrival($clock,$edge,min)] [format %.4f $arrival($key)] [format %.4f $slew]] \t]
        incr found
    }
    if {!$found} {
        puts $latency [join [list $name [level_of $name] $kind - - - - [format %.4f $slew]] \t]
        incr unclocked_sinks
        if {$unclocked_sinks <= 20} { record unclocked_sink $name }
    }
}
close $latency
record sinks [dict size $sinks] $unclocked_sinks

record done
close $summary
puts "FLAT-DONE $mode $corner"
