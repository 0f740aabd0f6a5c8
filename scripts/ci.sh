#!/usr/bin/env bash
# runs each continuous-integration step as a make target and counts the results
set -uo pipefail
cd "$(dirname "$0")/.."

# Six lanes run side by side, each at a pinned thread count, so that the
# layout steps repeat the flow's own results. Steps within a lane run in order,
# because each needs the database of the one before it.
lanes=(
  "ci-model sources-check sources-check-test targets-test abstract-test power-windows-test handoff-sdc-test tile-checks tile-equivalence tile-layout-check layout-check-test tile-early top-early"
  "ci-signoff-top:SIGNOFF_JOBS=7"
  "ci-signoff-tile:SIGNOFF_JOBS=5 ci-eco ci-signoff-eco:SIGNOFF_JOBS=5"
  "ci-grade"
  "ci-lp"
  "ci-d48"
)

logs=build/ci_logs
rm -rf "$logs"
mkdir -p "$logs"

run_lane() {
  local item step options start status
  for item in $1; do
    step=${item%%:*}
    options=
    [[ $item == *:* ]] && options=${item#*:}
    start=$(date +%s)
    # shellcheck disable=SC2086
    make --no-print-directory "$step" $options > "$logs/$step.log" 2>&1
    status=$?
    echo "$status $(( $(date +%s) - start ))" > "$logs/$step.result"
  done
}

for lane in "${lanes[@]}"; do
  run_lane "$lane" &
done
wait

passed=0
failed=0
for lane in "${lanes[@]}"; do
  for item in $lane; do
    step=${item%%:*}
    if [[ ! -s $logs/$step.result ]]; then
      status=1
      seconds=0
      echo "step $step left no result"
    else
      read -r status seconds < "$logs/$step.result"
    fi
    if [[ $status == 0 ]]; then
      passed=$((passed + 1))
      result=pass
    else
      failed=$((failed + 1))
      result=FAIL
      tail -n 25 "$logs/$step.log"
    fi
    printf 'ci %-20s %s %5d s\n' "$step" "$result" "$seconds"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
