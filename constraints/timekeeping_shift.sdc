# ============================================================================
# timekeeping_shift.sdc: timekeeping partition, scan shift mode
# ============================================================================

set ::sdc_mode shift
source constraints/timekeeping.sdc
