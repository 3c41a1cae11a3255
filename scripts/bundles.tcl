# ============================================================================
# bundles.tcl: worst slack per port bundle, one mode and corner
# ============================================================================
# openroad -no_init -exit scripts/bundles.tcl, with REPORT_RUN, REPORT_STA
# and REPORT_OUT set, and REPORT_BUNDLES naming a file of lines
# "bundle<TAB>pattern...". A pattern may start with in: or out: to keep
# only the inputs or the outputs it matches, or with pin: to name pins of
# instances, such as a macro's ports.

source [file join [file dirname [info script]] timing_session.tcl]

namespace eval ::bundles {
    variable out [open $::env(REPORT_OUT).part w]
}

proc ::bundles::emit {args} {
    variable out
    puts $out [join [lmap word $args { string map {\t { } \n { }} $word }] \t]
}

# Ports or pins each pattern matches, with the directions it keeps
proc ::bundles::matched {bundle patterns} {
    set found {}
    foreach pattern $patterns {
        set keep {input output}
        set finder get_ports
        set what port
        if {[regexp {^(in|out):(.*)$} $pattern -> side pattern]} { set keep [expr {$side eq "in" ? "input" : "output"}] }
        if {[regexp {^pin:(.*)$} $pattern -> pattern]} {
            set finder get_pins
            set what pin
        }
        # get_ports throws (stoi) for a bus pattern whose bus is missing.
        if {[catch { $finder -quiet $pattern } objects]} {
            error "bundle $bundle: $pattern matches no $what of the layout ($finder: $objects)"
        }
        if {![llength $objects]} { error "bundle $bundle: $pattern matches no $what of the layout" }
        foreach object $objects { lappend found $object $keep }
    }
    return $found
}

# Where the bundle's paths start, pass and end; clock pins are left out.
# Ports start or end paths. A macro's input pins end them, and its outputs
# lie on paths from its clock pin.
proc ::bundles::points {bundle found} {
    set from {}
    set through {}
    set to {}
    set clocks {}
    set inputs 0
    set outputs 0
    foreach {object keep} $found {
        set port [regexp {_p_Port$} $object]
        set pin [expr {$port ? [sta::get_port_pin $object] : $object}]
        set name [get_full_name $object]
        if {[sta::is_clock_src $pin] || (!$port && [sta::is_clock $pin])} {
            lappend clocks $name
            continue
        }
        set direction [sta::pin_direction $pin]
        if {$direction in {input bidirect} && "input" in $keep} {
            incr inputs
            if {$port} { dict set from $name $pin } else { dict set to $name $pin }
        }
        if {$direction in {output tristate bidirect} && "output" in $keep} {
            incr outputs
            if {$port} { dict set to $name $pin } else { dict set through $name $pin }
        }
    }
    if {!$inputs && !$outputs} {
        error "bundle $bundle: no data port or pin among its [expr {[llength $found] / 2}] objects"
    }
    return [list [dict values $from] [dict values $through] [dict values $to] $inputs $outputs [lsort -unique $clocks]]
}

# With no points at all, the worst path of the mode
proc ::bundles::worst {side from through to} {
    set best {}
    set filters [list -from $from -through $through -to $to]
    if {![llength [concat $from $through $to]]} { set filters {{} {}} }
    foreach {option pins} $filters {
        if {$option ne "" && ![llength $pins]} continue
        set points [expr {$option eq "" ? {} : [list $option $pins]}]
        foreach end [find_timing_paths -path_delay $side {*}$points -group_path_count 1 -endpoint_path_count 1] {
            set slack [$end slack]
            if {![llength $best] || $slack < [lindex $best 0]} {
                set clock [expr {$option eq "-to" ? [$end target_clk] : [get_property $end startpoint_clock]}]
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

    # Worst path of every check, for the tables per mode and corner
    foreach side {max min} {
        set found [::bundles::worst $side {} {} {}]
        if {[llength $found]} { ::bundles::emit worst_path $side [::session::ns [lindex $found 0]] {*}[lrange $found 1 2] }
    }
    dict for {bundle found} $bundles {
        lassign [::bundles::points $bundle $found] from through to inputs outputs clocks
        ::bundles::emit ports $bundle $inputs $outputs {*}$clocks
        ::bundles::emit points $bundle [join [lmap pin $from { ::session::name $pin }]] \
            [join [lmap pin $to { ::session::name $pin }]] [llength $through]
        foreach side {max min} {
            set found [::bundles::worst $side $from $through $to]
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
