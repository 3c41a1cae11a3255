# ============================================================================
# forwarding_func_extra_path.sdc: operation mode, a false path the run lacks
# ============================================================================
# The false path names a real register, so the session times it, but the
# sign-off run never read it and report-exceptions must stop.

source constraints/forwarding_func.sdc

# Message count read by the register bank only after a settled request
set_false_path -to [get_pins {u_registers.message_count[4]$_DFF_PN0_/D}]
