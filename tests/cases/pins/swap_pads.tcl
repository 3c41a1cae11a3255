# ============================================================================
# swap_pads.tcl: top pad ring with two pad pairs swapped
# ============================================================================
# openroad -exit -no_init tests/cases/pins/swap_pads.tcl with SWAP_ODB and SWAP_OUT set

read_db $::env(SWAP_ODB)
set block [ord::get_db_block]

# two data pads on the west side, and the two link clocks across the die
foreach {first second} {u_pad_rx_data_3 u_pad_rx_data_12 u_pad_rx_clk u_pad_tx_clk_in} {
    foreach {a b} [list $first $second IO_BOND_$first IO_BOND_$second] {
        set one [$block findInst $a]
        set other [$block findInst $b]
        if {$one eq "NULL" || $other eq "NULL"} { error "swap_pads: no instance $a or $b" }
        set status [$one getPlacementStatus]
        $one setPlacementStatus PLACED
        $other setPlacementStatus PLACED
        set place [$one getLocation]
        set orient [$one getOrient]
        $one setOrient [$other getOrient]
        $one setLocation {*}[$other getLocation]
        $other setOrient $orient
        $other setLocation {*}$place
        $one setPlacementStatus $status
        $other setPlacementStatus $status
    }
}

write_db $::env(SWAP_OUT)
