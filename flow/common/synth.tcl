# ============================================================================
# synth.tcl: ORFS synthesis, netlist fit for hardened blocks
# ============================================================================
# Clock gates are instantiated in the RTL, so none are inferred here.

source $::env(SCRIPTS_DIR)/synth.tcl

# OpenROAD's netlist reader takes no parameters on a black box instance, and a
# hardened block is built with its defaults anyway, so they are dropped.
if {[info exists ::env(SYNTH_BLACKBOXES)] && [llength $::env(SYNTH_BLACKBOXES)]} {
    set netlist $::env(RESULTS_DIR)/1_2_yosys.v
    set channel [open $netlist]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    set skipping ""
    foreach line $lines {
        if {$skipping ne ""} {
            if {[regexp {^\s*\) (\S+) \($} $line -> instance]} {
                lappend kept "  $skipping $instance ("
                set skipping ""
            }
            continue
        }
        if {[regexp {^\s*(\S+) #\($} $line -> module] && $module in $::env(SYNTH_BLACKBOXES)} {
            set skipping $module
            continue
        }
        lappend kept $line
    }
    set channel [open $netlist w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
}
