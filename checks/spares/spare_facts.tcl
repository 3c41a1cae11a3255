# ============================================================================
# spare_facts.tcl: spare cells, their nets and clock paths
# ============================================================================
# openroad -exit -no_init checks/spares/spare_facts.tcl with SPARES_ODB,
# SPARES_ROOT (a port, or INSTANCE/PIN) and SPARES_OUT set

read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "spare_facts: $::env(SPARES_ODB) holds no block" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set root $::env(SPARES_ROOT)

proc um {value} {
    global dbu
    format "%.3f" [expr {$value / $dbu}]
}

proc net_name {term} {
    set net [$term getNet]
    expr {$net eq "NULL" ? "-" : [$net getName]}
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq "INPUT"} { lappend inputs $iterm }
    }
    return $inputs
}

# Each stage is inst:NAME:MASTER:INPUT:OUTPUT, and the path ends on root,
# port:NAME, or a word that says why the walk stopped.
proc clock_path {iterm} {
    global root
    set stages {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} { return [concat $stages open] }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                set name [$port getName]
                return [concat $stages [expr {$name eq $root ? "root" : "port:$name"}]]
            }
        }
        set drivers {}
        foreach term [$net getITerms] {
            if {[$term getIoType] in {OUTPUT INOUT} && [$term getSigType] ni {POWER GROUND}} { lappend drivers $term }
        }
        if {[llength $drivers] == 0} { return [concat $stages undriven:[$net getName]] }
        if {[llength $drivers] > 1} { return [concat $stages drivers:[$net getName]] }
        set driver [lindex $drivers 0]
        set inst [$driver getInst]
        set output [[$driver getMTerm] getName]
        if {"[$inst getName]/$output" eq $root} { return [concat $stages root] }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} {
            return [concat $stages gate:[$inst getName]:[[$inst getMaster] getName]:$output]
        }
        set input [lindex $inputs 0]
        lappend stages inst:[$inst getName]:[[$inst getMaster] getName]:[[$input getMTerm] getName]:$output
        set net [$input getNet]
    }
    return [concat $stages deep]
}

set out [open $::env(SPARES_OUT) w]
puts $out "design [$block getName]"

# Masters with their class and area
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists count_of($name)]} {
        set count_of($name) 0
        set class_of($name) [$master getType]
        set area_of($name) [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
    incr count_of($name)
}
foreach name [lsort [array names count_of]] {
    puts $out [format "master %s %s %d %.4f" $name $class_of($name) $count_of($name) $area_of($name)]
}

# Standard cell centres
foreach inst [$block getInsts] {
    set kind [[$inst getMaster] getType]
    if {![string match CORE* $kind] || $kind in {CORE_SPACER CORE_WELLTAP}} continue
    set box [$inst getBBox]
    puts $out "cell [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus]\
        [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]"
}

# Spares and their pins
set nets {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    puts $out "spare [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus]\
        [$inst isDoNotTouch] [um $x] [um $y] [$inst getOrient]\
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        puts $out "pin [$inst getName] $pin [$iterm getIoType] [$iterm getSigType] [net_name $iterm]"
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
        dict set nets [$net getName] $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "CLOCK"} {
            puts $out "clock [$inst getName] [[$iterm getMTerm] getName] [join [clock_path $iterm]]"
        }
    }
    set master [$inst getMaster]
    if {![info exists pins_of([$master getName])]} {
        set pins_of([$master getName]) [lmap mterm [$master getMTerms] { $mterm getName }]
        puts $out "masterpins [$master getName] [join $pins_of([$master getName])]"
    }
}

# Nets on spare inputs and outputs, and every net named as a tie net
foreach net [$block getNets] {
    if {[string match spare_c* [$net getName]]} { dict set nets [$net getName] $net }
}
dict for {name net} $nets {
    puts $out "net $name [$net isDoNotTouch] [$net getSigType]"
    foreach iterm [$net getITerms] {
        puts $out "netpin $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getIoType]"
    }
    foreach port [$net getBTerms] {
        puts $out "netport $name [$port getName] [$port getIoType]"
    }
}
puts $out "end"
close $out
