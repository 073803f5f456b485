#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh : checks run at every landing
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
FUNCTION_CHECKS=${FUNCTION_CHECKS:-lock,design,bench,mutants}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-8}
passed=0
failed=0
failed_names=()

# ---------------------------------------------------------------------------
# Step runner
# ---------------------------------------------------------------------------
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" >"$LOG_DIR/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_names+=("$name")
        echo "--- $name FAILED ($((SECONDS - start)) s), last lines:"
    fi
    tail -n 15 "$LOG_DIR/$name.log"
}

# Runs a command that must fail, for the project's own checks.
must_fail() {
    ! "$@"
}

# ---------------------------------------------------------------------------
# Lock, RTL, bench and mutants on both levels
# ---------------------------------------------------------------------------
step lock            signoff lock
step function_part   signoff run signoff/sdu_part.toml -j "$SIGNOFF_JOBS" --only "$FUNCTION_CHECKS" --out build/ci/signoff_part
step function_top    signoff run signoff/sdu_top.toml  -j "$SIGNOFF_JOBS" --only "$FUNCTION_CHECKS" --out build/ci/signoff_top

# ---------------------------------------------------------------------------
# Flow through global placement of the partition, and the top's synthesis
# ---------------------------------------------------------------------------
step flow_part       make place-part
step synth_top       make synth-top

# ---------------------------------------------------------------------------
# Early sign-off of both levels
# ---------------------------------------------------------------------------
step early_part      signoff run signoff/sdu_part.toml --early build/sdu_part/3_place.odb --out build/ci/early_part
step early_top       signoff run signoff/sdu_top.toml  --early build/sdu_top/1_synth.v   --out build/ci/early_top

# ---------------------------------------------------------------------------
# Floorplan and scan targets, and the check's own failure on a bad input
# ---------------------------------------------------------------------------
step floorplan_part  make check-floorplan-part
step floorplan_bad   must_fail make check-floorplan-bad

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
