# ============================================================================
# clock_cells.tcl: clock network drivers and repair cells of a layout
# ============================================================================

read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set out [open $::env(CLOCK_OUT) w]
puts $out "instance\tcell\tkind"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set kind ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] eq "CLOCK"} { set kind clock }
    }
    if {$kind eq "" && [string match hold* [$inst getName]]} { set kind hold }
    if {$kind eq "" && [string match sg13g2_dlygate* $master]} { set kind delay }
    if {$kind ne ""} { puts $out "[$inst getName]\t$master\t$kind" }
}
close $out
