#!/usr/bin/env bash
# The sources check passes on the project's descriptions and sign-off
# configurations, and fails on copies with planted faults: the 1.3 tile's
# description naming release 1.1's frozen tile sources (the fault of issue 30),
# a top's macro model leaving a file out, a description naming a file that does
# not exist, and a description that can't be read.
set -uo pipefail
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
fail=0

# want: pass, differ (exit 1) or unreadable (exit 2); the rest are words the output must hold
expect() {
  local want=$1 label=$2 designs=$3 configs=$4
  shift 4
  python3 scripts/check_sources.py --designs "$designs" --configs "$configs" > "$work/out" 2>&1
  local status=$?
  local good=0
  case $want in
    pass) [ $status = 0 ] && good=1 ;;
    differ) [ $status = 1 ] && good=1 ;;
    unreadable) [ $status = 2 ] && good=1 ;;
  esac
  for word in "$@"; do
    grep -qF -- "$word" "$work/out" || good=0
  done
  if [ $good = 1 ]; then
    echo "ok: $label ($want, exit $status)"
    grep -E '^(FAIL|SOURCES)' "$work/out" | head -3 | sed 's/^/    /'
  else
    echo "FAIL: $label should $want (exit $status)"
    cat "$work/out"
    fail=1
  fi
}

fresh() {
  rm -rf "$work/designs" "$work/signoff"
  cp -r designs "$work/designs"
  cp -r signoff "$work/signoff"
}

fresh
expect pass "the project's own" "$work/designs" "$work/signoff" "SOURCES PASS"

fresh
sed -i 's|build/castlebar_lpm_lp/src/rtl/lpm_tile_entries.sv|rtl/lpm_tile_entries.sv|' "$work/designs/lpm_tile_lp.json"
expect differ "1.3's tile description names the frozen entry store" "$work/designs" "$work/signoff" \
  "FAIL lpm_tile_lp description, files: names rtl/lpm_tile_entries.sv" \
  "leaves out build/castlebar_lpm_lp/src/rtl/lpm_tile_entries.sv"

fresh
sed -i 's|, "build/castlebar_lpm_48/src/rtl/lpm_clock_gate.sv"||' "$work/signoff/castlebar_lpm_48.toml"
expect differ "1.4's top model leaves out the clock gate" "$work/designs" "$work/signoff" \
  "FAIL castlebar_lpm_48 sign-off configuration, lpm_tile model: leaves out build/castlebar_lpm_48/src/rtl/lpm_clock_gate.sv"

fresh
sed -i 's|"rtl/lpm_result.sv"|"rtl/lpm_result_old.sv"|' "$work/designs/castlebar_lpm.json"
expect differ "1.0.1's top description names a file that does not exist" "$work/designs" "$work/signoff" \
  "rtl/lpm_result_old.sv does not exist"

fresh
head -c 200 designs/lpm_tile_1250.json > "$work/designs/lpm_tile_1250.json"
expect unreadable "a cut description" "$work/designs" "$work/signoff" "SOURCES ERROR"

if [ $fail = 0 ]; then
  echo "sources check test: PASS"
else
  echo "sources check test: FAIL"
fi
exit $fail
