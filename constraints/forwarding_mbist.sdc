# ============================================================================
# forwarding_mbist.sdc: forwarding partition, memory test mode
# ============================================================================
# The memory test runs on clk_core through the collars' own registers, so the
# partition is constrained as in operation.

set ::sdc_mode mbist
source constraints/forwarding.sdc
