# ============================================================================
# ci_checks.tcl: constraints, macros and supplies after global placement
# ============================================================================
# Prints 'CI checks passed' only when every check is clean. Names that an SDC
# fails to match are reported by the timer as warnings, which the make target
# also looks for in this session's log.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON)/lib.tcl
load_design $::env(FLOW_ODB) 2_floorplan.sdc

# A bad-input test adds its own constraints here.
if {[info exists ::env(CI_EXTRA_SDC)] && $::env(CI_EXTRA_SDC) ne ""} {
    read_sdc $::env(FLOW_ROOT)/$::env(CI_EXTRA_SDC)
}

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "CI FAIL: $message"
}

set work [file join $::env(OBJECTS_DIR) ci_checks]
file mkdir $work

# ----------------------------------------------------------------------------
# Unconstrained endpoints, flow constraints and every mode
# ----------------------------------------------------------------------------
proc unconstrained {label} {
    set report [file join $::work unconstrained_$label.txt]
    check_setup -unconstrained_endpoints > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {[regexp {(\d+) unconstrained endpoints?} $text -> count] && $count > 0} {
        fail "$count unconstrained endpoints ($label)"
        report_checks -unconstrained -format end -group_path_count 20 > [file join $::work paths_$label.txt]
    }
}

unconstrained flow

cd $::env(FLOW_ROOT)
set flow_sdc constraints/$::env(DESIGN_NAME).sdc
foreach mode {func mbist shift} {
    set sdc constraints/$::env(DESIGN_NAME)_$mode.sdc
    if {![file exists $sdc]} { fail "$sdc is missing"; continue }
    puts "CI reading $sdc"
    if {[catch { read_sdc $sdc } message]} { fail "$sdc: $message"; continue }
    unconstrained $mode
}
puts "CI reading $flow_sdc"
if {[catch { read_sdc $flow_sdc } message]} { fail "$flow_sdc: $message" }

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------
set core [[flow::block] getCoreArea]
set placed {}
foreach inst [flow::macros] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED PLACED}} { fail "$name is not placed" }
    if {[$inst getOrient] ni {R0 MX}} { fail "$name has orientation [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    foreach other $placed {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
    lappend placed $inst
}
puts "CI macros checked: [llength $placed]"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# Cells that the placer added join their supplies by the flow's own rules.
global_connect
set open_pins 0
foreach inst [[flow::block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr open_pins
            if {$open_pins <= 10} { puts "CI open supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
if {$open_pins} { fail "$open_pins supply pins are not on a supply net" }

# Every macro's supply pins must reach the grid's shapes.
foreach net {VDD VSS} {
    set report [file join $work grid_$net.txt]
    if {[catch { check_power_grid -net $net -floorplanning -error_file $report } message]} {
        fail "grid check of $net: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
    puts "CI checks failed: [llength $failures]"
} else {
    puts "CI checks passed"
}
