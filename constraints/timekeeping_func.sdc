# ============================================================================
# timekeeping_func.sdc: timekeeping partition, operation mode
# ============================================================================

set ::sdc_mode func
source constraints/timekeeping.sdc
