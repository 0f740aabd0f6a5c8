#!/usr/bin/env bash
# The pin table check passes on release 1.1's routed top, from which the table was
# taken, and fails on a copy with one pin moved and one pin removed, naming both, and
# on an empty, a missing and a cut DEF. The routed DEF and the table may be given as
# the arguments.
set -uo pipefail
cd "$(dirname "$0")/../.."

def=${1:-build/castlebar_lpm_eco1/final.def}
table=${2:-flow/castlebar_lpm_1250/pin_table.tsv}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
fail=0

check() {
  python3 scripts/pins/check_pin_table.py --table $table "$1" > "$work/out" 2>&1
}

# want: pass, differ (exit 1) or unreadable (exit 2); the rest are words the output must hold
expect() {
  local want=$1 label=$2 file=$3
  shift 3
  check "$file"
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
    sed -n '1,3p' "$work/out" | sed 's/^/    /'
  else
    echo "FAIL: $label should $want (exit $status)"
    cat "$work/out"
    fail=1
  fi
}

if [ ! -s "$def" ]; then
  echo "FAIL: $def is missing or empty; build release 1.1 (make eco1-final) or name a routed top"
  exit 1
fi

expect pass "routed top $def" "$def"

# key_valid moved 4.8 um along the west edge, res_hit removed and the count lowered
read -r key_x key_y < <(sed -n '/^    - key_valid /,/;$/ s/.*PLACED ( \([0-9-]*\) \([0-9-]*\) ) N.*/\1 \2/p' "$def")
moved_y=$((key_y + 4800))
sed -e "/^    - key_valid /,/;\$/ s/PLACED ( $key_x $key_y ) N/PLACED ( $key_x $moved_y ) N/" \
  -e '/^    - res_hit /,/;$/d' -e 's/^PINS 250 ;$/PINS 249 ;/' "$def" > "$work/bad.def"
if cmp -s "$def" "$work/bad.def" || grep -q "^    - res_hit " "$work/bad.def"; then
  echo "FAIL: the copy was not changed as meant"
  fail=1
fi
expect differ "one pin moved and one removed" "$work/bad.def" \
  "key_valid: location ($key_x $moved_y), table ($key_x $key_y)" "res_hit: missing from the DEF"

: > "$work/empty.def"
expect unreadable "empty DEF" "$work/empty.def" "no PINS section"
expect unreadable "missing DEF" "$work/missing.def" "cannot be read"
sed '/^    - rp_we /,$d' "$def" > "$work/cut.def"
expect unreadable "DEF cut inside PINS" "$work/cut.def" "no END PINS"

if [ $fail = 0 ]; then
  echo "pin_table test PASS"
else
  echo "pin_table test FAIL"
fi
exit $fail
