#!/usr/bin/env bash
# ============================================================================
# run.sh: an OpenROAD script in a level's ORFS environment
# ============================================================================
# Usage: flow/run.sh LEVEL SCRIPT LOG_STEM [VARIABLE=VALUE ...]

set -euo pipefail

level=$1
script=$2
stem=$3
shift 3

build=${FLOW_BUILD:-build/flow}/$level
make -C "$FLOW_HOME" --no-print-directory \
    DESIGN_CONFIG="$PWD/flow/$level/config.mk" \
    WORK_HOME="$PWD/$build" \
    FLOW_VARIANT="${FLOW_VARIANT:-base}" \
    VERILOG_FILES="${RTL_FILES:-}" \
    RUN_SCRIPT="$(realpath "$script")" \
    RUN_LOG_NAME_STEM="$stem" \
    "$@" run
