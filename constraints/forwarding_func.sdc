# ============================================================================
# forwarding_func.sdc: forwarding partition, operation mode
# ============================================================================

set ::sdc_mode func
source constraints/forwarding.sdc
