# ============================================================================
# timekeeping_mbist.sdc: timekeeping partition, memory test mode
# ============================================================================
# The memory test runs on clk_core through the collars' own registers, so the
# partition is constrained as in operation.

set ::sdc_mode mbist
source constraints/timekeeping.sdc
