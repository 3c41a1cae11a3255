# ============================================================================
# helsingor_mbist.sdc: chip top, memory test mode
# ============================================================================

set ::sdc_mode mbist
source constraints/helsingor.sdc
