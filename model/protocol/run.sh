#!/usr/bin/env bash
# ============================================================================
# run.sh
# Check the crossing-order protocol models with rumur
# ============================================================================
set -euo pipefail

models=()
for model in "$@"; do
  models+=("$(realpath "$model")")
done

cd "$(dirname "$0")/../.."

out=build/model
threads=4
limit=300
mkdir -p "$out"

if [ "${#models[@]}" -eq 0 ]; then
  models=(model/protocol/sdu_message.m model/protocol/sdu_pipeline.m)
fi

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found (apt-get install -y rumur)" >&2
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Build and run one model
# ----------------------------------------------------------------------------

failed=0
summary=()

for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  log="$out/$name.log"

  rumur --threads "$threads" --pack-state off --set-capacity 1000000000 \
        --deadlock-detection stuttering --colour off \
        --output "$out/$name.c" "$model"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  # A time-out, a crash or a missing verdict is a failure.
  status=0
  start=$(date +%s)
  timeout "$limit" "./$out/$name" > "$log" 2>&1 || status=$?
  elapsed=$(( $(date +%s) - start ))

  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* rules fired.*/\1/p' "$log" | tail -n 1)
  states=${states:-unknown}

  if [ "$status" -eq 124 ]; then
    verdict="FAIL (no verdict within $limit s)"
  elif [ "$status" -ne 0 ]; then
    reason=$(grep -A 2 'error trace for' "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
    [ -n "$reason" ] || reason=$(grep -i -m 1 'not hit\|error' "$log" | sed 's/^[[:space:]]*//')
    verdict="FAIL (${reason:-exit $status})"
  elif ! grep -q 'No error found' "$log"; then
    verdict="FAIL (no verdict in log)"
  else
    verdict="pass"
  fi

  case "$verdict" in
    pass) ;;
    *) failed=1 ;;
  esac
  summary+=("$(printf '%-13s %10s states %5s s   %s' "$name" "$states" "$elapsed" "$verdict")")
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

printf '%s\n' "${summary[@]}"
exit "$failed"
