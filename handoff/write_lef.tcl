# ============================================================================
# write_lef.tcl: abstract LEF of a final layout
# ============================================================================

read_db $::env(HANDOFF_ODB)

# The options of the partitions' views, so that the two compare equal
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
