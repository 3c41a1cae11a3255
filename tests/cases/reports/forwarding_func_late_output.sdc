# ============================================================================
# forwarding_func_late_output.sdc: operation mode, reg_ready budget cut
# ============================================================================
# reg_ready gets 1.8 ns less than the run gave it, which makes it the worst
# output at every corner, so report-bundles must stop on the run's slacks.

source constraints/forwarding_func.sdc

set_output_delay {*}$outside -max [expr {$half + 1.8}] [get_ports reg_ready]
