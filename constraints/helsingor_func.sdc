# ============================================================================
# helsingor_func.sdc: chip top, operation mode
# ============================================================================

set ::sdc_mode func
source constraints/helsingor.sdc
