#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

here=tests/open_abstract
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# a 20 x 10 um top with one tile, one M6 band and the track grids at 64 nm
{
  cat $here/shapes.txt
  echo "tracks M6 y $(seq -s ' ' 32 64 9984)"
  echo "tracks M7 x $(seq -s ' ' 32 64 19968)"
} > "$work/shapes.txt"

check() {
  python3 scripts/handoff/check_abstract.py --lef "$1" --shapes "$work/shapes.txt" > "$2" 2>&1
}

# good abstract
python3 scripts/handoff/open_abstract.py --closed $here/closed.lef --shapes "$work/shapes.txt" \
  --out "$work/good.lef" > "$work/open.log"
if ! check "$work/good.lef" "$work/good.log" || ! grep -q "^abstract tile u_tile0 R0 M6 tracks 31 free 29 " "$work/good.log"; then
  cat "$work/good.log"
  echo "open_abstract test FAIL: the good abstract did not pass with 29 free M6 tracks"
  exit 1
fi

# an abstract opened without one top wire, and one that lost a pin
grep -v "^signal result_bus " "$work/shapes.txt" > "$work/without_wire.txt"
python3 scripts/handoff/open_abstract.py --closed $here/closed.lef --shapes "$work/without_wire.txt" \
  --out "$work/uncovered_wire.lef" > "$work/open_bad.log"
sed '/^  PIN key/,/^  END key/d' "$work/good.lef" > "$work/lost_pin.lef"
for case in "uncovered_wire:M7 signal shape of result_bus" "lost_pin:pin key M4"; do
  name=${case%%:*}
  fault=${case#*:}
  if check "$work/$name.lef" "$work/$name.log" || ! grep -q "^FAIL $fault" "$work/$name.log"; then
    cat "$work/$name.log"
    echo "open_abstract test FAIL: $name was not caught"
    exit 1
  fi
  grep "^FAIL" "$work/$name.log"
done

echo "open_abstract test PASS"
