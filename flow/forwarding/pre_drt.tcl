# ============================================================================
# pre_drt.tcl: forwarding's steps before detailed routing
# ============================================================================
# The antenna repair after detailed routing legalizes its diodes with a wider
# search where the default one fails (flow/common/repair_antennas.tcl).

source $::env(FLOW_COMMON)/repair_antennas.tcl
