# ============================================================================
# exceptions.tcl: timing exceptions of one mode and their endpoints
# ============================================================================
# openroad -no_init -exit scripts/exceptions.tcl with REPORT_RUN, REPORT_STA
# and REPORT_OUT set. REPORT_HOLD leaves out one exception call by its
# number, or with "paths" every false path, multicycle path and clock group,
# and then lists the endpoints of each path exception.

source [file join [file dirname [info script]] timing_session.tcl]

namespace eval ::exceptions {
    variable count 0
    variable queries {}
    variable path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
    # Delay limits cut no path and time some that had no clock, so they stay.
    variable cutting {set_false_path set_multicycle_path set_clock_groups}
    variable hold  [expr {[info exists ::env(REPORT_HOLD)] ? $::env(REPORT_HOLD) : 0}]
    variable out   [open $::env(REPORT_OUT).part w]
    variable own   [lmap file [list [info script] [file join [file dirname [info script]] timing_session.tcl]] {
        file normalize $file
    }]

    # command {options taking objects} {options taking a word} {flags} {positional words}
    variable grammar {
        set_false_path      {{-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to}
                             {-comment} {-setup -hold -rise -fall} {}}
        set_multicycle_path {{-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to}
                             {-comment} {-setup -hold -rise -fall -start -end} {value}}
        set_max_delay       {{-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to}
                             {-comment} {-rise -fall -ignore_clock_latency -probe} {value}}
        set_min_delay       {{-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to}
                             {-comment} {-rise -fall -ignore_clock_latency -probe} {value}}
        set_clock_groups    {{-group} {-name -comment}
                             {-logically_exclusive -physically_exclusive -asynchronous -allow_paths} {}}
        set_case_analysis   {{} {} {} {value objects}}
        set_logic_zero      {{} {} {} {objects}}
        set_logic_one       {{} {} {} {objects}}
        set_logic_dc        {{} {} {} {objects}}
        set_disable_timing  {{} {-from -to} {} {objects}}
        set_sense           {{-clocks -clock} {-type -pulse} {-positive -negative -stop_propagation} {objects}}
        set_clock_sense     {{-clocks -clock} {-pulse} {-positive -negative -stop_propagation} {objects}}
    }

    # These would take back or hide exceptions that the table lists.
    variable refused {
        unset_path_exceptions unset_case_analysis unset_disable_timing unset_clock_groups
        set_disable_inferred_clock_gating unset_disable_inferred_clock_gating
    }
}

proc ::exceptions::emit {args} {
    variable out
    puts $out [join [lmap word $args { string map {\t { } \n { }} $word }] \t]
}

# ----------------------------------------------------------------------------
# Where a call was written
# ----------------------------------------------------------------------------
# The innermost frame in a constraint file gives the line. A call inside a
# loop or proc is counted each time it runs.
proc ::exceptions::site {command} {
    variable own
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] ne "source"} continue
        set file [file normalize [dict get $frame file]]
        if {$file in $own} continue
        return [list $file [dict get $frame line]]
    }
    error "$command was called from no line of a constraint file"
}

# ----------------------------------------------------------------------------
# Objects an option names, as the layout has them
# ----------------------------------------------------------------------------
proc ::exceptions::objects {command option list} {
    set found {}
    foreach item $list {
        if {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
            switch -- $type {
                Clock       { dict lappend found clock [sta::get_name $item] }
                Port        { dict lappend found port [get_full_name $item] }
                Pin         {
                    dict lappend found [expr {[$item is_top_level_port] ? "port" : "pin"}] [get_full_name $item]
                }
                Instance    { dict lappend found instance [get_full_name $item] }
                Net         { dict lappend found net [get_full_name $item] }
                LibertyCell { dict lappend found library_cell [get_full_name $item] }
                LibertyPort { dict lappend found library_pin [get_full_name $item] }
                default     { error "$command $option: cannot tell what $type $item is" }
            }
            continue
        }
        set matched 0
        foreach {kind finder} {clock get_clocks port get_ports pin get_pins instance get_cells net get_nets} {
            foreach object [$finder -quiet $item] {
                dict lappend found $kind [expr {$kind eq "clock" ? [sta::get_name $object] : [get_full_name $object]}]
                set matched 1
            }
            if {$matched} break
        }
        if {!$matched} { error "$command $option: $item names nothing on the layout" }
    }
    if {![dict size $found]} {
        set shown [expr {[llength $list] ? [string range $list 0 80] : "an empty list"}]
        error "$command $option names nothing on the layout ($shown)"
    }
    return $found
}

# Names in full for clocks and ports, terminal names for pins
proc ::exceptions::summary {kind names} {
    switch -- $kind {
        clock - port - library_cell { return [lsort -dictionary -unique $names] }
        pin - library_pin { return [lsort -unique [lmap name $names { lindex [split $name /] end }]] }
        default { return [lrange [lsort -dictionary $names] 0 2] }
    }
}

# ----------------------------------------------------------------------------
# Calls, recorded and passed on
# ----------------------------------------------------------------------------
proc ::exceptions::called {command real arguments} {
    variable count
    variable hold
    variable grammar
    variable queries
    variable path_commands
    variable cutting
    incr count
    lassign [site $command] file line
    set place [string map [list [dict get $::session::settings root]/ {}] $file]:$line
    lassign [dict get $grammar $command] object_options word_options flags positional

    set words {}
    set named {}
    set rest {}
    set left $arguments
    while {[llength $left]} {
        set left [lassign $left word]
        if {$word eq "-reset_path"} {
            error "$place: $command -reset_path takes back other exceptions, which the report cannot attribute"
        } elseif {$word in $flags} {
            if {$word in {-rise -fall}} {
                error "$place: $command $word: the endpoints of an exception on one edge are not counted"
            }
            lappend words $word
        } elseif {$word in $word_options || $word in $object_options} {
            if {![llength $left]} { error "$place: $command $word has no value" }
            set left [lassign $left value]
            if {$word in $object_options} { lappend named $word $value } else { lappend words $word $value }
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            error "$place: $command: cannot parse the option $word"
        } else {
            lappend rest $word
        }
    }
    if {[llength $rest] != [llength $positional]} {
        error "$place: $command: cannot parse the words '$rest'"
    }

    set value -
    foreach role $positional word $rest {
        if {$role eq "value"} { set value $word } else { lappend named objects $word }
    }

    set held [expr {$count == $hold || ($hold eq "paths" && $command in $cutting)}]
    emit exception $count $command $file $line $held $value {*}$words
    if {$hold eq "paths" && $command in $path_commands} {
        lappend queries [list $count $command $named]
    }
    foreach {option list} $named {
        if {[catch { objects $command $option $list } found]} { error "$place: $found" }
        dict for {kind names} $found {
            emit named $count $option $kind [llength $names] {*}[summary $kind $names]
        }
    }
    if {!$held} { $real {*}$arguments }
}

# Endpoints with a setup or hold path through an exception's points, each
# found once. A clock group reaches the paths from each group to another.
proc ::exceptions::matched {number command named} {
    set filters {}
    if {$command eq "set_clock_groups"} {
        set groups [lmap {option list} $named { set list }]
        if {[llength $groups] == 1} {
            lappend groups [lmap clock [all_clocks] { if {$clock in [get_clocks [lindex $groups 0]]} continue; set clock }]
        }
        foreach one $groups {
            foreach other $groups {
                if {$one ne $other} { lappend filters [list -from $one -to $other] }
            }
        }
    } else {
        set points {}
        foreach {option list} $named { lappend points $option $list }
        lappend filters $points
    }
    set found {}
    foreach points $filters {
        foreach end [find_timing_paths -path_delay min_max -group_path_count 1000000000 -endpoint_path_count 1 {*}$points] {
            dict set found [::session::name [$end pin]] 1
        }
    }
    foreach pin [dict keys $found] { emit match $number $pin }
}

proc ::exceptions::collect {command real args} { called $command $real $args }

proc ::exceptions::refuse {command args} {
    lassign [site $command] file line
    set place [string map [list [dict get $::session::settings root]/ {}] $file]:$line
    error "$place: $command takes back or hides exceptions, which the report cannot attribute"
}

proc ::exceptions::wrap {command handler} {
    set origin [namespace origin ::$command]
    # The real command stays in its namespace, where its body finds its helpers.
    set real [namespace qualifiers $origin]::report_real_$command
    rename $origin $real
    interp alias {} $origin {} {*}$handler $command $real
    if {"::$command" ne $origin} {
        rename ::$command {}
        interp alias {} ::$command {} $origin
    }
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
if {[catch {
    ::session::load
    dict for {command _} $::exceptions::grammar {
        ::exceptions::wrap $command ::exceptions::collect
    }
    foreach command $::exceptions::refused {
        if {[info commands ::$command] ne ""} { ::exceptions::wrap $command ::exceptions::refuse }
    }
    ::session::constrain
    if {[string is integer $::exceptions::hold] && $::exceptions::hold > $::exceptions::count} {
        error "exception $::exceptions::hold was to be left out, but the constraints made only $::exceptions::count"
    }

    # Endpoints of the mode, and the worst path at each per check
    ::session::worst $::exceptions::out
    foreach pin [sta::endpoints] { ::exceptions::emit endpoint [::session::name $pin] }
    foreach query $::exceptions::queries { ::exceptions::matched {*}$query }
    foreach side [expr {$::exceptions::hold eq "paths" ? {} : {max min}}] {
        foreach end [find_timing_paths -path_delay $side -group_path_count 1000000000 -endpoint_path_count 1] {
            ::exceptions::emit path $side [::session::name [$end pin]] [$end check_role] [::session::ns [$end slack]] \
                [::session::name [get_property $end startpoint]] [::session::name [get_property $end startpoint_clock]] \
                [::session::name [$end target_clk]]
        }
    }
    ::exceptions::emit end
    close $::exceptions::out
    file rename -force $::env(REPORT_OUT).part $::env(REPORT_OUT)
} message]} {
    puts $::errorInfo
    puts "REPORT-ERROR: $message"
    exit 1
}
puts "REPORT-DONE"
