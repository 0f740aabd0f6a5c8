#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

here=tests/check_layout
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

check() {
  openroad -python -exit scripts/check_layout.py lpm_tile "$1" $here/settings.mk > "$2" 2>&1
}

# good layout
if ! check $here/good.def "$work/good.log"; then
  cat "$work/good.log"
  echo "check_layout test FAIL: the good layout did not pass"
  exit 1
fi

# a scan output moved to the north edge, a cut scan chain, a wire on M7 and one in a band
sed '/- scan_out\[1\]/,/;/ s/PLACED ( 3060 0 ) N/PLACED ( 3060 2112 ) N/' $here/good.def > "$work/moved_pin.def"
sed 's/( last1 SI ) ( last1 D )/( last1 D )/' $here/good.def > "$work/cut_chain.def"
sed 's/( first1 SI ) ;/( first1 SI ) + ROUTED M7 ( 1980 500 ) ( 1980 1500 ) ;/' $here/good.def > "$work/high_wire.def"
sed 's/( first1 SI ) ;/( first1 SI ) + ROUTED M6 ( 500 800 ) ( 1500 800 ) ;/' $here/good.def > "$work/band_wire.def"
for case in moved_pin:pin_sides cut_chain:scan/chains high_wire:routing_layers/layout band_wire:keepouts/wires; do
  name=${case%%:*}
  item=${case#*:}
  if check "$work/$name.def" "$work/$name.log" || ! grep -q "^FAIL $item:" "$work/$name.log"; then
    cat "$work/$name.log"
    echo "check_layout test FAIL: $name was not caught by $item"
    exit 1
  fi
  grep "^FAIL" "$work/$name.log"
done

echo "check_layout test PASS"
