# ============================================================================
# bad.sdc: constraints that the CI checks must reject
# ============================================================================

# a port that the design does not have
set_input_delay 1.0 -clock clk_core [get_ports no_such_port]

# every register left without its clock
delete_clock [get_clocks clk_core]
