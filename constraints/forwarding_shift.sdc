# ============================================================================
# forwarding_shift.sdc: forwarding partition, scan shift mode
# ============================================================================

set ::sdc_mode shift
source constraints/forwarding.sdc
