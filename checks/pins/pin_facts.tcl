# ============================================================================
# pin_facts.tcl: ports, pads, bond pads and block pins
# ============================================================================
# openroad -exit -no_init checks/pins/pin_facts.tcl with PINS_ODB and PINS_OUT set

read_db $::env(PINS_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "pin_facts: $::env(PINS_ODB) holds no block" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um_box {box} {
    global dbu
    format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

proc net_name {term} {
    set net [$term getNet]
    expr {$net eq "NULL" ? "-" : [$net getName]}
}

set out [open $::env(PINS_OUT) w]
puts $out "design [$block getName]"
puts $out "die [um_box [$block getDieArea]]"

# ports
foreach port [$block getBTerms] {
    set placed [expr {[llength [$port getBPins]] ? [um_box [$port getBBox]] : "- - - -"}]
    puts $out "port [$port getName] [$port getIoType] [$port getSigType] $placed"
}

# pads, corners, fillers and bond pads, with their terminals' nets
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [$master getType]
    if {[string match PAD* $kind] || $kind eq "COVER"} {
        puts $out "pad [$inst getName] [$master getName] $kind [$inst getOrient] [um_box [$inst getBBox]]"
        foreach term [$inst getITerms] {
            puts $out "padterm [$inst getName] [[$term getMTerm] getName] [net_name $term]"
        }
    } elseif {$kind eq "BLOCK"} {
        puts $out "block [$inst getName] [$master getName] [$inst getOrient] [um_box [$inst getBBox]]"
        foreach term [$inst getITerms] {
            if {[$term getSigType] in {POWER GROUND}} continue
            puts $out "blockpin [$inst getName] [[$term getMTerm] getName] [um_box [$term getBBox]]"
        }
    }
}
puts $out "end"
close $out
