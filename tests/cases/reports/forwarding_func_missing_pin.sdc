# ============================================================================
# forwarding_func_missing_pin.sdc: operation mode, false path to a missing pin
# ============================================================================
# The register is named without the suffix that synthesis gives it, so the
# exception names nothing on the layout and report-exceptions must stop.

source constraints/forwarding_func.sdc

# Message count read by the register bank only after a settled request
set_false_path -to [get_pins -quiet {u_registers.message_count[4]/D}]
