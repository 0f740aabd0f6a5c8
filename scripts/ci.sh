#!/usr/bin/env bash
# runs each continuous-integration step as a make target and counts the results
set -uo pipefail
cd "$(dirname "$0")/.."

steps=(
  ci-model
  tile-checks
  tile-equivalence
  tile-layout-check
  layout-check-test
  power-windows-test
  tile-early
  top-early
  ci-signoff-tile
  ci-signoff-top
)

logs=build/ci_logs
mkdir -p "$logs"
passed=0
failed=0
for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "$logs/$step.log" 2>&1; then
    passed=$((passed + 1))
    result=pass
  else
    failed=$((failed + 1))
    result=FAIL
    tail -n 25 "$logs/$step.log"
  fi
  printf 'ci %-20s %s %5d s\n' "$step" "$result" $(( $(date +%s) - start ))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
