# ============================================================================
# pads.tcl: pad ring in package order, bond pads, fillers, corners
# ============================================================================
# Slots are spread evenly between the corner cells of each side, so every
# pair of pads has filler between them, which the kit's supply pads need.

source $::env(FLOW_COMMON)/lib.tcl
source $::env(FLOW_ROOT)/flow/helsingor/pad_order.tcl

set block [flow::block]
set offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# ----------------------------------------------------------------------------
# Pad supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ----------------------------------------------------------------------------
# Rows and pads
# ----------------------------------------------------------------------------
make_fake_io_site -name IOLibSite  -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $offset

lassign [flow::um_box [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set rows {west IO_WEST east IO_EAST south IO_SOUTH north IO_NORTH}
foreach {side row} $rows {
    set names [dict get $pad_order $side]
    set length [expr {$side in {west east} ? $die_y1 - $die_y0 : $die_x1 - $die_x0}]
    set span [expr {$length - 2 * ($offset + $::env(IO_LENGTH))}]
    set pitch [expr {$span / [llength $names]}]
    if {$pitch < $::env(IO_WIDTH) + 1.0} { error "pads: $side side has $pitch um a slot" }
    set start [expr {$offset + $::env(IO_LENGTH)}]
    set slot 0
    foreach name $names {
        if {$name ne "-"} {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "pads: no pad instance $name" }
            set location [expr {round($start + ($slot + 0.5) * $pitch - $::env(IO_WIDTH) / 2.0)}]
            place_pad -row $row -location $location $name
        }
        incr slot
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "PAD" && [$inst getPlacementStatus] in {NONE UNPLACED}} {
        error "pads: [$inst getName] is in no slot"
    }
}

# ----------------------------------------------------------------------------
# Corners, fillers and bond pads
# ----------------------------------------------------------------------------
place_corners sg13g2_Corner

set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach {side row} $rows { place_io_fill -row $row {*}$fillers }

connect_by_abutment

set bonded {}
foreach side {west east south north} {
    foreach name [dict get $pad_order $side] { if {$name ne "-"} { lappend bonded $name } }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) $bonded \
    -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

remove_io_rows


# ----------------------------------------------------------------------------
# Ports on the pads' Metal5 pin shapes
# ----------------------------------------------------------------------------
# The bond pads give each port a pin on TopMetal2, above the signal layers.
# Each port's pin moves onto the Metal5 shape of its pad cell's pad pin, the
# strip along the pad's outer edge where the bond pad abuts it.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pad_pin ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            set pad_pin $iterm
        }
    }
    if {$pad_pin eq ""} { error "pads: port [$bterm getName] reaches no pad cell" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set box [$pad_pin getBBox]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
    incr moved
}
utl::info FLW 951 "Ports moved onto the pads' Metal5 pin shapes: $moved"
