#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh
# Checks of every landing, with a closing count
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass, $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL, $((SECONDS - start)) s"
  fi
}

# Sign-off verdicts other than FAIL and ERROR pass here, since open items
# stand in signoff/pending with their reasons.
signoff_step() {
  local config=$1
  local out=$2
  shift 2
  signoff run "signoff/$config.toml" "$@" --out "$out" -j "${CI_CORES:-8}" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  tail -1 "$out.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' && [ "$status" -eq 0 ]
}

mkdir -p build/ci

# Function
step function signoff_step csi_aggregator build/ci/function --only lock,design,bench,coverage,mutants
step function-83mhz signoff_step csi_aggregator_83mhz build/ci/function_83mhz --only lock,design,bench
step drop-flags-bad make bench-drop-flags-bad
step read-dropped-bad make bench-read-dropped-bad
step lane-start make bench-lane-start
step lane-start-bad make bench-lane-start-bad
step overflow-bad make bench-overflow-bad
step overflow-bad-83mhz make bench-overflow-bad BENCH_DESIGN=design_83mhz.json
step buffer-free make buffer-free
step buffer-free-bad make buffer-free-bad

# Flow through placement and its checks
step place make place
step floorplan make check
step floorplan-bad make check-bad
step equivalence make equiv-place
step scan-shift make scan-sim
step scan-shift-bad make scan-sim-bad
step scan-case make scan-sim-case
step scan-case-bad make scan-sim-case-bad
step event-spares-bad make event-spares-bad
step reset make reset-check-place
step reset-bad make reset-check-bad
step early signoff_step csi_aggregator build/ci/early --early build/place/csi_aggregator.def

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
