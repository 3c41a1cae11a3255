# ============================================================================
# helsingor_shift.sdc: chip top, scan shift mode
# ============================================================================

set ::sdc_mode shift
source constraints/helsingor.sdc
