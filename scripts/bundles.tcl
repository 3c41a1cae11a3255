# ============================================================================
# bundles.tcl: worst slack per port bundle, one mode and corner
# ============================================================================
# openroad -no_init -exit scripts/bundles.tcl, with REPORT_RUN, REPORT_STA
# and REPORT_OUT set, and REPORT_BUNDLES naming a file of lines
# "bundle<TAB>pattern...". A pattern may start with in: or out: to keep
# only the inputs or the outputs it matches.

source [file join [file dirname [info script]] timing_session.tcl]

namespace eval ::bundles {
    variable out [open $::env(REPORT_OUT).part w]
}

proc ::bundles::emit {args} {
    variable out
    puts $out [join [lmap word $args { string map {\t { } \n { }} $word }] \t]
}

# Ports each pattern matches, with the directions it keeps
proc ::bundles::matched {bundle patterns} {
    set found {}
    foreach pattern $patterns {
        set keep {input output}
        if {[regexp {^(in|out):(.*)$} $pattern -> side pattern]} { set keep [expr {$side eq "in" ? "input" : "output"}] }
        # get_ports throws (stoi) for a bus pattern whose bus is missing.
        if {[catch { get_ports -quiet $pattern } ports]} {
            error "bundle $bundle: $pattern matches no port of the layout (get_ports: $ports)"
        }
        if {![llength $ports]} { error "bundle $bundle: $pattern matches no port of the layout" }
        foreach port $ports { lappend found $port $keep }
    }
    return $found
}

# Data inputs and outputs of a bundle; clock sources are left out
proc ::bundles::ports {bundle found} {
    set inputs {}
    set outputs {}
    set clocks {}
    foreach {port keep} $found {
        set pin [sta::get_port_pin $port]
        set direction [sta::pin_direction $pin]
        if {[sta::is_clock_src $pin]} {
            lappend clocks [get_full_name $port]
            continue
        }
        if {$direction in {input bidirect} && "input" in $keep} { dict set inputs [get_full_name $port] $port }
        if {$direction in {output tristate bidirect} && "output" in $keep} { dict set outputs [get_full_name $port] $port }
    }
    if {![dict size $inputs] && ![dict size $outputs]} {
        error "bundle $bundle: no data port among its [llength $found] ports"
    }
    return [list [dict values $inputs] [dict values $outputs] [lsort -unique $clocks]]
}

proc ::bundles::worst {side inputs outputs} {
    set best {}
    foreach {option ports} [list -from $inputs -to $outputs] {
        if {![llength $ports]} continue
        foreach end [find_timing_paths -path_delay $side $option $ports -group_path_count 1 -endpoint_path_count 1] {
            set slack [$end slack]
            if {![llength $best] || $slack < [lindex $best 0]} {
                set clock [expr {$option eq "-from" ? [get_property $end startpoint_clock] : [$end target_clk]}]
                set best [list $slack [::session::name [get_property $end startpoint]] [::session::name [$end pin]] \
                    [::session::name $clock]]
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
if {[catch {
    ::session::load
    set handle [open $::env(REPORT_BUNDLES)]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set bundles {}
    foreach line $lines {
        set patterns [lassign [split $line \t] bundle]
        dict set bundles $bundle [::bundles::matched $bundle $patterns]
    }

    ::session::constrain
    ::session::worst $::bundles::out
    dict for {bundle found} $bundles {
        lassign [::bundles::ports $bundle $found] inputs outputs clocks
        ::bundles::emit ports $bundle [llength $inputs] [llength $outputs] {*}$clocks
        foreach side {max min} {
            set found [::bundles::worst $side $inputs $outputs]
            if {[llength $found]} {
                lassign $found slack start end clock
                ::bundles::emit slack $bundle $side [::session::ns $slack] $start $end $clock
            } else {
                ::bundles::emit untimed $bundle $side
            }
        }
    }
    ::bundles::emit end
    close $::bundles::out
    file rename -force $::env(REPORT_OUT).part $::env(REPORT_OUT)
} message]} {
    puts $::errorInfo
    puts "REPORT-ERROR: $message"
    exit 1
}
puts "REPORT-DONE"
