#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

here=tests/open_abstract
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# a 20 x 10 um top with one tile, one M6 band and the track grids at 64 nm, and its GDS
{
  cat $here/shapes.txt
  echo "tracks M6 y $(seq -s ' ' 32 64 9984)"
  echo "tracks M7 x $(seq -s ' ' 32 64 19968)"
} > "$work/shapes.txt"

python3 $here/layout.py "$work/shapes.txt" "$work/layout.gds"

check() {
  python3 scripts/handoff/check_abstract.py --lef "$1" --shapes "$work/shapes.txt" --gds "$3" \
    --layer-map $here/layer_map.lyt > "$2" 2>&1
}

# good abstract
python3 scripts/handoff/open_abstract.py --closed $here/closed.lef --shapes "$work/shapes.txt" \
  --out "$work/good.lef" > "$work/open.log"
if ! check "$work/good.lef" "$work/good.log" "$work/layout.gds" || ! grep -q "^abstract tile u_tile0 R0 M6 tracks 31 free 29 " "$work/good.log"; then
  cat "$work/good.log"
  echo "open_abstract test FAIL: the good abstract did not pass with 29 free M6 tracks"
  exit 1
fi

# an abstract opened without one top wire, one that lost a pin, and a tile wire in its band
grep -v "^signal result_bus " "$work/shapes.txt" > "$work/without_wire.txt"
python3 scripts/handoff/open_abstract.py --closed $here/closed.lef --shapes "$work/without_wire.txt" \
  --out "$work/uncovered_wire.lef" > "$work/open_bad.log"
sed '/^  PIN key/,/^  END key/d' "$work/good.lef" > "$work/lost_pin.lef"
cp "$work/good.lef" "$work/tile_wire.lef"
python3 $here/layout.py "$work/shapes.txt" "$work/tile_wire.gds" band
for name in uncovered_wire lost_pin tile_wire; do
  gds="$work/layout.gds"
  if [ -f "$work/$name.gds" ]; then
    gds="$work/$name.gds"
  fi
  if check "$work/$name.lef" "$work/$name.log" "$gds"; then
    cat "$work/$name.log"
    echo "open_abstract test FAIL: $name passed"
    exit 1
  fi
  grep "^FAIL" "$work/$name.log"
done
for fault in "uncovered_wire:M7 signal shape of result_bus" \
  "uncovered_wire:M7 top shape of the GDS grown by 0.032 um to (7.968, 2.968)" "lost_pin:pin key M4" \
  "tile_wire:M6 tile shape of the GDS grown by 0.032 um to (2.968, 4.368)"; do
  if ! grep -qF "FAIL ${fault#*:}" "$work/${fault%%:*}.log"; then
    echo "open_abstract test FAIL: ${fault%%:*} did not report ${fault#*:}"
    exit 1
  fi
done

echo "open_abstract test PASS"
