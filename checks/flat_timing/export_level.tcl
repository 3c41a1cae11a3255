# ============================================================================
# export_level.tcl: one level's netlist and parasitics for flat timing
# ============================================================================

set odb        $::env(FLAT_ODB)
set netlist    $::env(FLAT_NETLIST)
set spef       $::env(FLAT_SPEF)
set parasitics $::env(FLAT_PARASITICS)

foreach liberty $::env(FLAT_LIBERTY) { read_liberty $liberty }
read_db $odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# The flow's 6_final.v leaves antenna diodes out, but extracted wires run
# through their pins, so a load beyond a diode would lose its parasitics.
# Only fill, taps, pad fillers and bond pads are left out here.
set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_SPACER CORE_WELLTAP ENDCAP*}
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        foreach pattern $physical_types {
            if {[string match $pattern [$master getType]]} { set signal 0 }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $netlist

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}

switch $parasitics {
    extract {
        if {!$routed} {
            puts "FLAT-ERROR: $odb has no detailed routing to extract"
            exit 1
        }
        define_process_corner -ext_model_index 0 nominal
        extract_parasitics -ext_model_file $::env(FLAT_RCX_RULES)
        write_spef $spef
    }
    estimate {
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
        estimate_parasitics -placement -spef_file $spef
    }
    signoff {
    }
    default {
        puts "FLAT-ERROR: unknown parasitics source $parasitics"
        exit 1
    }
}
puts "FLAT-EXPORT $parasitics routed=$routed"
