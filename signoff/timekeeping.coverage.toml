# ============================================================================
# timekeeping.coverage.toml: coverage exclusions of the timekeeping partition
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
