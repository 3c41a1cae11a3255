# ============================================================================
# write_netlist.tcl: Verilog netlist of a stage's database
# ============================================================================

read_db $::env(NETLIST_DB)

# Same cells left out as in the flow's final netlist
set physical_types {^(COVER|RING|PAD_SPACER|CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|CORE_FEEDTHROUGH|ENDCAP)}
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp $physical_types [$master getType]]} {
            lappend physical_only [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_only $::env(NETLIST_OUT)
