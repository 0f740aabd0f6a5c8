#!/usr/bin/env bash
# The standalone check of hand-off constraints passes a small file whose port
# budgets name their reference pin, and fails on the committed constraints of
# both levels, which call the sign-off tool's helper, and on a copy of the small
# file with one budget that names no reference pin.
set -euo pipefail
cd "$(dirname "$0")/../.."

here=tests/standalone_sdc
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

if ! python3 scripts/handoff/standalone_sdc.py $here/good.sdc > "$work/good.log"; then
  cat "$work/good.log"
  echo "standalone_sdc test FAIL: the good file did not pass"
  status=1
fi

for sdc in constraints/lpm_tile_common.sdc constraints/castlebar_lpm_common.sdc constraints/castlebar_lpm_func.sdc; do
  if python3 scripts/handoff/standalone_sdc.py "$sdc" > "$work/bad.log"; then
    cat "$work/bad.log"
    echo "standalone_sdc test FAIL: $sdc passed, though it calls the helper"
    status=1
  elif ! grep -q -E "sources another file|calls at_mean_arrival|finds files next to itself" "$work/bad.log"; then
    cat "$work/bad.log"
    echo "standalone_sdc test FAIL: $sdc failed for another reason than the helper"
    status=1
  fi
done

sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $here/good.sdc > "$work/no_reference.sdc"
if python3 scripts/handoff/standalone_sdc.py "$work/no_reference.sdc" > "$work/no_reference.log" \
   || ! grep -q "port delay without a reference pin" "$work/no_reference.log"; then
  cat "$work/no_reference.log"
  echo "standalone_sdc test FAIL: a budget with no reference pin passed"
  status=1
fi

if python3 scripts/handoff/standalone_sdc.py "$work/missing.sdc" > "$work/missing.log"; then
  echo "standalone_sdc test FAIL: a missing file passed"
  status=1
fi

[ $status = 0 ] && echo "standalone_sdc test PASS: the good file passes; the committed constraints, a budget with no reference pin and a missing file fail"
exit $status
