# ============================================================================
# timing_session.tcl: a sign-off run's timing session, loaded again
# ============================================================================
# The report scripts source this file with REPORT_RUN naming the run folder
# and REPORT_STA one of its timing/MODE/CORNER/sta.tcl files. It loads the
# libraries, layout, parasitics and constraints in the order sta.tcl does,
# with the same session settings.

namespace eval ::session {
    variable run    [file normalize $::env(REPORT_RUN)]
    variable script [file normalize $::env(REPORT_STA)]
    variable here   [pwd]
}

# ----------------------------------------------------------------------------
# Settings of the run
# ----------------------------------------------------------------------------
# The values are read in a safe interpreter, which has list but cannot touch
# files. Paths into the folder where sign-off wrote the run are moved to the
# folder given, so that a copied run folder times its own layout. A copied
# run also needs the libraries it read from outside its folder, which
# REPORT_MOVED gives as OLD=NEW folder pairs, and the constraints of its own
# commit, which REPORT_ROOT gives as a checkout.
proc ::session::settings {} {
    variable run
    variable script
    set reader [interp create -safe]
    set handle [open $script]
    set text [read $handle]
    close $handle
    set settings {}
    foreach line [split $text \n] {
        if {![regexp {^set ::so::(\w+) (.*)$} $line -> name value]} continue
        if {[catch { $reader eval "set value $value" } result]} {
            error "$script: cannot read the setting $name ($result)"
        }
        dict set settings $name $result
    }
    interp delete $reader
    foreach name {here odb libs spef sdc vars root helper held_back alike} {
        if {![dict exists $settings $name]} { error "$script: no setting ::so::$name" }
    }
    foreach name {held_back alike} {
        if {[llength [dict get $settings $name]]} {
            error "$script: the run sets ::so::$name, which these reports do not reproduce"
        }
    }
    set origin [file dirname [file dirname [file dirname [dict get $settings here]]]]
    set pairs [list $origin $run]
    if {[info exists ::env(REPORT_MOVED)]} {
        foreach pair $::env(REPORT_MOVED) {
            if {![regexp {^([^=]+)=([^=]+)$} $pair -> old new]} { error "REPORT_MOVED: '$pair' is not OLD=NEW" }
            # OLD is matched as the run wrote it, without following links.
            lappend pairs [string trimright $old /] [file normalize $new]
        }
    }
    foreach name {odb spef} {
        dict set settings $name [moved $pairs [dict get $settings $name]]
    }
    dict set settings libs [lmap library [dict get $settings libs] { moved $pairs $library }]

    if {[info exists ::env(REPORT_ROOT)] && $::env(REPORT_ROOT) ne ""} {
        set root [file normalize $::env(REPORT_ROOT)]
        set pairs [list [dict get $settings root] $root]
        dict set settings sdc [lmap file [dict get $settings sdc] { moved $pairs $file }]
        dict set settings root $root
    }
    return $settings
}

proc ::session::moved {pairs path} {
    foreach {old new} $pairs {
        if {[string first $old/ $path] == 0} {
            return $new/[string range $path [string length $old/] end]
        }
    }
    return $path
}

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------------
proc ::session::parasitics {} {
    variable settings
    set spef [dict get $settings spef]
    if {$spef eq ""} return
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}

proc ::session::load {} {
    variable settings [settings]
    variable run
    variable script
    foreach file [concat [dict get $settings libs] [list [dict get $settings odb] [dict get $settings spef]]] {
        if {$file ne "" && ![file readable $file]} { error "cannot read $file" }
    }

    # A library outside the run folder, such as a partition's timing view,
    # may have been written again since the run.
    foreach library [dict get $settings libs] {
        if {[string first $run/ $library] != 0 && [file mtime $library] > [file mtime $script]} {
            error "$library is newer than the run; give the run's copy with REPORT_MOVED"
        }
    }

    suppress_message STA 1212
    foreach library [dict get $settings libs] { read_liberty $library }
    read_db [dict get $settings odb]
    parasitics

    source [dict get $settings helper]
    set ::clock_tree_built 1

    # The run's session drops a clock latency on a pin, keeps loads off the
    # supply ports and writes a derate of exactly 1 as 1.000001. These
    # change the timing, so they are repeated here.
    rename ::sta::set_clock_latency_cmd ::sta::real_clock_latency_cmd
    proc ::sta::set_clock_latency_cmd {clock pin args} {
        if {$pin eq "NULL"} { real_clock_latency_cmd $clock $pin {*}$args }
    }
    foreach command {port_ext_pin_cap port_ext_wire_cap} {
        rename ::sta::set_$command ::sta::real_$command
        proc ::sta::set_$command {port args} [format {
            if {[port_direction $port] ni {power ground}} { real_%s $port {*}$args }
        } $command]
    }
    # OpenSTA's message helpers read the caller's frames, which a wrapped
    # command upsets, so they give no place, as in the run.
    proc ::sta::sdc_filename {} { return SDC }
    proc ::sta::sdc_file_line {} { return 1 }

    foreach kind {inst cell net} {
        rename ::sta::set_timing_derate_${kind}_cmd ::sta::real_timing_derate_${kind}_cmd
        proc ::sta::set_timing_derate_${kind}_cmd {args} [format {
            set value [lindex $args end]
            real_timing_derate_%s_cmd {*}[lrange $args 0 end-1] [expr {$value == 1 ? 1.000001 : $value}]
        } $kind]
    }
}

# ----------------------------------------------------------------------------
# Constraints and analysis settings
# ----------------------------------------------------------------------------
# REPORT_SDC, when set, replaces the mode's constraint files. Only the
# bad-input cases use it.
proc ::session::constrain {} {
    variable settings
    variable here
    set root [dict get $settings root]
    set files [dict get $settings sdc]
    if {[info exists ::env(REPORT_SDC)] && $::env(REPORT_SDC) ne ""} {
        set files [lmap file $::env(REPORT_SDC) { file normalize $file }]
    }
    dict for {name value} [dict get $settings vars] { set ::$name $value; set ::env($name) $value }

    cd $root
    foreach file $files {
        if {![file readable $file]} { error "cannot read the constraint file $file" }
        if {[catch { uplevel #0 [list source $file] } message]} {
            puts $::errorInfo
            if {[regexp {^\S+:\d+: } $message]} { error $message }
            set line ?
            regexp {\(file "([^"]*)" line (\d+)\)} $::errorInfo -> file line
            error "[string map [list $root/ {}] $file]:$line: $message"
        }
    }
    cd $here

    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    # Read again, as the run does: an SDC that asked for an arrival leaves
    # each net's reduced model in place, which a later set_load misses.
    parasitics
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
proc ::session::ns {seconds} { format %.6f [expr {$seconds * 1e9}] }

proc ::session::name {object} {
    if {$object in {NULL {}}} { return - }
    sta::get_full_name $object
}

proc ::session::worst {out} {
    foreach side {max min} {
        puts $out [join [list worst $side [ns [sta::worst_slack_cmd $side]]] \t]
    }
}
