# ============================================================================
# damage.tcl: a placed forwarding that the CI checks must reject
# ============================================================================
# Turns one memory R90 and moves it onto another, takes one cell off its
# supply with the supply rules removed, and writes the result beside the
# placed database.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON)/lib.tcl
load_design 3_place.odb 3_place.sdc

# illegal macro
set macros [flow::macros]
set first  [lindex $macros 0]
set second [lindex $macros 1]
$first setPlacementStatus PLACED
$first setOrient R90
$first setLocation [[$second getBBox] xMin] [[$second getBBox] yMin]

# unconnected supply, which global_connect cannot mend once its rules are gone
foreach rule [[flow::block] getGlobalConnects] {
    odb::dbGlobalConnect_destroy $rule
}
foreach inst [[flow::block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "POWER"} {
            $iterm disconnect
            puts "damage: [$inst getName] taken off its supply"
            break
        }
    }
    break
}

write_db $::env(RESULTS_DIR)/ci_damaged.odb
