#!/usr/bin/env bash
# ============================================================================
# stage.sh: run an ORFS stage when its inputs' content changed
# ============================================================================
# Usage: flow/stage.sh LEVEL STAGE PREVIOUS "ORFS TARGETS" INPUT...
# The stage's hash covers the previous stage's hash and every input file, and
# is stamped in the build folder once the stage has passed.

set -euo pipefail

level=$1
stage=$2
previous=$3
targets=$4
shift 4

build=${FLOW_BUILD:-build/flow}/$level
mkdir -p "$build"

# Content hash of the inputs
{
    if [ "$previous" != "-" ]; then
        cat "$build/$previous.hash" 2>/dev/null || { echo "$level: $previous has not run" >&2; exit 1; }
    fi
    for file in "$@"; do
        [ -f "$file" ] || { echo "$level: input $file is missing" >&2; exit 1; }
        printf '%s\n' "$(basename "$file")"
        cat "$file"
    done
    printf '%s\n' "$targets" "${FLOW_VARIANT:-base}"
} | sha256sum | cut -d' ' -f1 >"$build/$stage.hash.new"

if cmp -s "$build/$stage.hash.new" "$build/$stage.hash" 2>/dev/null; then
    rm -f "$build/$stage.hash.new"
    echo "$level: $stage is up to date"
    exit 0
fi

# Run
rm -f "$build/$stage.hash"
start=$(date +%s)
# shellcheck disable=SC2086
make -C "$FLOW_HOME" --no-print-directory \
    DESIGN_CONFIG="$PWD/flow/$level/config.mk" \
    WORK_HOME="$PWD/$build" \
    FLOW_VARIANT="${FLOW_VARIANT:-base}" \
    VERILOG_FILES="$RTL_FILES" \
    $targets
end=$(date +%s)

mv "$build/$stage.hash.new" "$build/$stage.hash"
echo "$stage $((end - start))" >"$build/$stage.seconds"
echo "$level: $stage took $((end - start)) s"
