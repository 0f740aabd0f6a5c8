#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
fail=0

# a final netlist with the D pins of two flops swapped must end as not equivalent (exit 1)
expect_difference() {
  target=$1
  variable=$2
  netlist=$3
  folder=$(dirname "$netlist")/equivalence_bad
  shift 3
  rm -rf "$folder" "$folder.v"
  python3 tools/eqcheck/swap_pins.py "$netlist" "$folder.v" D "$@"
  if make --no-print-directory "$target" "${variable}_EQCHECK=$folder" \
    "${variable}_NETLIST=$folder.v" > "$folder.log" 2>&1; then
    echo "equivalence test FAIL: $target passed with swapped pins"
    fail=1
  elif [ "$(cat "$folder/status" 2>/dev/null)" != 1 ]; then
    tail -5 "$folder.log"
    echo "equivalence test FAIL: $target did not end as not equivalent"
    fail=1
  else
    grep -m 1 'Verdict' "$folder/run.log" | cut -c 1-160
  fi
}

expect_difference tile-final-equivalence TILE_FINAL "$build/lpm_tile/6_final.v" \
  'u_prio_enc.hit_index[0]$_SDFF_PP0_' 'u_prio_enc.hit_index[1]$_SDFF_PP0_'
expect_difference top-final-equivalence TOP_FINAL "$build/castlebar_lpm/6_final.v" \
  'u_nexthop.access_word[56]$_DFF_P_' 'u_nexthop.access_word[57]$_DFF_P_'

# a report with an open point, and a missing report, must not pass the points check
report=$build/castlebar_lpm/final_equivalence/report.json
open_report=$build/castlebar_lpm/equivalence_bad/open_report.json
python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
report["designs"][0]["compare_points"]["open"] = 5
json.dump(report, open(sys.argv[2], "w"))
' "$report" "$open_report"
for case in "$open_report" "$build/castlebar_lpm/equivalence_bad/missing.json"; do
  if python3 tools/eqcheck/points.py "$case"; then
    echo "equivalence test FAIL: the points check passed $case"
    fail=1
  fi
done

if [ $fail = 0 ]; then
  echo "equivalence test PASS"
fi
exit $fail
