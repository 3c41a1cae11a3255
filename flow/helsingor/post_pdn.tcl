# ============================================================================
# post_pdn.tcl: FIFO straps checked against their pins
# ============================================================================

source $::env(FLOW_COMMON)/lib.tcl

# A Metal5 strap that covers part of a pin end of its own net gets no via.
set block [flow::block]
set partial 0
set joined 0
foreach inst [flow::macros *_fifo_ram*] {
    set bounds [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        foreach shape [$iterm getGeometries] {
            lassign $shape layer pin
            if {[$layer getName] ne "Metal4"} continue
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} continue
                    if {[$wire xMax] <= [$pin xMin] || [$wire xMin] >= [$pin xMax]} continue
                    if {[$wire yMax] <= [$pin yMin] || [$wire yMin] >= [$pin yMax]} continue
                    if {[$wire yMin] >= [$pin yMin] && [$wire yMax] <= [$pin yMax]} {
                        incr joined
                    } else {
                        incr partial
                        utl::warn FLW 965 [format "%s: Metal5 strap at y %.2f to %.2f covers only the end of a %s pin" \
                            [$inst getName] [flow::um [$wire yMin]] [flow::um [$wire yMax]] [$net getName]]
                    }
                }
            }
        }
    }
}
if {$partial} { error "FIFO grid: $partial straps cover only a pin end" }
if {!$joined} { error "FIFO grid: no strap crosses a supply pin" }
utl::info FLW 966 "FIFO grid: $joined strap crossings, each inside its pin"
