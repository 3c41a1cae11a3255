# ============================================================================
# damage_spares.tcl: final layout with four planted spare faults
# ============================================================================
# openroad -exit -no_init tests/cases/spares/damage_spares.tcl with DAMAGE_ODB and DAMAGE_OUT set

read_db $::env(DAMAGE_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "damage_spares: $::env(DAMAGE_ODB) holds no block" }

proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "damage_spares: no spare $name" }
    return $inst
}

# Spares and tie nets refuse changes while dont_touch, so each is released
# for its edit and held again.
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held [list $inst $net]
    if {$old ne "NULL"} { lappend held $old }
    foreach item $held { $item setDoNotTouch 0 }
    $iterm disconnect
    $iterm connect $net
    foreach item $held { $item setDoNotTouch 1 }
}

proc loads {net} {
    llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

# Moved by ten sites
set moved [spare spare_c001_xor2_0]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 10 * [[lindex [$block getRows] 0] getSpacing]}] $y
$moved setPlacementStatus LOCKED
puts "moved [$moved getName] from $x $y to [$moved getLocation]"

# Ninth load on a tie net, taken from the cluster's other ties
set crowded [$block findNet spare_c002_tielo_0_net]
if {$crowded eq "NULL"} { error "damage_spares: no net spare_c002_tielo_0_net" }
foreach inst [$block getInsts] {
    if {![string match spare_c002_* [$inst getName]] || [loads $crowded] > 8} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || $net eq $crowded} continue
        if {![string match spare_c002_ti*_net [$net getName]] || [loads $crowded] > 8} continue
        rewire $iterm $crowded
    }
}
puts "[$crowded getName] has [loads $crowded] loads"

# Spare input on a net of the design
set chosen NULL
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
            set chosen $net
            break
        }
    }
    if {$chosen ne "NULL"} break
}
if {$chosen eq "NULL"} { error "damage_spares: no signal net found" }
set input [[spare spare_c003_buf_0] findITerm A]
set tie [$input getNet]
rewire $input $chosen
$chosen setDoNotTouch 0
puts "spare_c003_buf_0/A moved from [$tie getName] to [$chosen getName]"

# A cluster without its mux
set mux [spare spare_c004_mux2_0]
$mux setDoNotTouch 0
foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
}
odb::dbInst_destroy $mux
foreach net [$block getNets] {
    if {[string match spare_c004_ti*_net [$net getName]]} { $net setDoNotTouch 1 }
}
puts "spare_c004_mux2_0 removed"

write_db $::env(DAMAGE_OUT)
