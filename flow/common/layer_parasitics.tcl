# ============================================================================
# layer_parasitics.tcl: wire capacitance fitted to sign-off's extraction
# ============================================================================
# The platform's figures put Metal5 at 0.086 fF/um, where sign-off's
# extraction of the routed forwarding partition gives 0.20, and sign-off
# scales every capacitance by 1.12 at the slow corner and 0.88 at the fast
# one. Repairs on the platform's figures left nets at 368 fF against a limit
# of 300. The resistances stay the platform's.

source $::env(PLATFORM_DIR)/setRC.tcl

# Typical capacitance per um of routed wire, least-squares fit over 8,387 nets
set layer_capacitance {
    Metal2 1.32e-4
    Metal3 1.73e-4
    Metal4 1.70e-4
    Metal5 2.01e-4
}
set wire_capacitance 1.75e-4
set corner_scale {slow 1.12 typ 1.0 fast 0.88}

# Resistances as the platform gives them
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform [read $channel]
close $channel
set layer_resistance {}
foreach {match layer value} [regexp -all -inline {set_layer_rc -layer (\S+) -resistance (\S+)} $platform] {
    dict set layer_resistance $layer $value
}
regexp {set_wire_rc -signal -resistance (\S+)} $platform match signal_resistance
regexp {set_wire_rc -clock -resistance (\S+)} $platform match clock_resistance

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
foreach corner $corners {
    set scale [dict get $corner_scale $corner]
    foreach {layer capacitance} $layer_capacitance {
        set_layer_rc -corner $corner -layer $layer -resistance [dict get $layer_resistance $layer] \
            -capacitance [expr {$capacitance * $scale}]
    }
    set_wire_rc -corner $corner -signal -resistance $signal_resistance -capacitance [expr {$wire_capacitance * $scale}]
    set_wire_rc -corner $corner -clock  -resistance $clock_resistance  -capacitance [expr {$wire_capacitance * $scale}]
}
