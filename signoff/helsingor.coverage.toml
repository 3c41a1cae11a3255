# ============================================================================
# helsingor.coverage.toml: coverage exclusions of the chip top level
# ============================================================================

# ----------------------------------------------------------------------------
# Unused state codes
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "link_delay"
text   = ["default: engine_state <= ENGINE_IDLE;"]
reason = "the five engine states fill five of eight codes, and no input reaches the other three"

[[coverage.exclude]]
module = "pps_generator"
text   = ["default: ;", "default: state <= WAIT_SECOND;"]
reason = "the six sequence states fill six of eight codes, and no input reaches the other two"

[[coverage.exclude]]
module = "rx_fifo_control"
text   = ["default: begin"]
reason = "the five port states fill five of eight codes, and no input reaches the other three"

# ----------------------------------------------------------------------------
# Arms that the neighbouring logic never takes
# ----------------------------------------------------------------------------

# The stamping unit sends beats 0 to 5 of every message in six consecutive cycles.
[[coverage.exclude]]
module = "tx_fifo_control"
text   = ["end else if (!accepting_next) begin"]
reason = "timekeeping never pauses inside a message, so a cycle without a write always ends the message"
