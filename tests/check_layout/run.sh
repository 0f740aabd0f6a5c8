#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

here=tests/check_layout
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

check() {
  local log=$1
  shift
  openroad -python -exit scripts/check_layout.py "$@" > "$log" 2>&1
}

passes() {
  local name=$1
  shift
  if ! check "$work/$name.log" "$@"; then
    cat "$work/$name.log"
    echo "check_layout test FAIL: $name did not pass"
    exit 1
  fi
}

caught() {
  local name=$1 item=$2
  shift 2
  if check "$work/$name.log" "$@" || ! grep -q "^FAIL $item:" "$work/$name.log"; then
    cat "$work/$name.log"
    echo "check_layout test FAIL: $name was not caught by $item"
    exit 1
  fi
  grep "^FAIL $item:" "$work/$name.log"
}

shows() {
  local name=$1 item=$2
  if ! grep -q "^pass $item:" "$work/$name.log"; then
    cat "$work/$name.log"
    echo "check_layout test FAIL: $name did not pass $item"
    exit 1
  fi
  grep "^pass $item:" "$work/$name.log"
}

# derived layouts
# A wire on every net makes a layout routed. The placed tile is at 41%, and the
# wide buffer brings it to 51% of its rows.
sed '/^NETS/,/^END NETS/ { /^    - / s/ ;$/ + ROUTED M2 ( 300 300 ) ( 900 300 ) ;/ }' $here/good.def > "$work/routed_low.def"
sed -e 's/^COMPONENTS 7 ;/COMPONENTS 8 ;/' \
  -e '/- filler /a\    - wide BUFx24_ASAP7_75t_R + PLACED ( 270 1080 ) FS ;' "$work/routed_low.def" > "$work/routed.def"
sed 's/repeater BUFx2_ASAP7_75t_R/repeater INVxp67_ASAP7_75t_R/' $here/good.def > "$work/barred.def"
sed 's/^DIEAREA ( 0 0 ) ( 3240 2160 ) ;/DIEAREA ( 0 0 ) ( 3240 2214 ) ;/' $here/good.def > "$work/tall_die.def"
sed -e 's/^DESIGN lpm_tile ;/DESIGN castlebar_lpm ;/' \
  -e 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 337500 176000 ) ;/' $here/good.def > "$work/top_short.def"
sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 350000 200000 ) ;/' "$work/top_short.def" > "$work/top_whole.def"

# good layouts
passes good lpm_tile $here/good.def $here/settings.mk --stage floorplan=$here/good.def --stage final="$work/routed.def"
shows good barred_cells/floorplan
shows good utilization/final
passes late_bar lpm_tile "$work/barred.def" $here/settings_late.mk
shows late_bar barred_cells/barred

# a scan output moved to the north edge, a cut scan chain, a wire on M7 and one in a band
sed '/- scan_out\[1\]/,/;/ s/PLACED ( 3060 0 ) N/PLACED ( 3060 2112 ) N/' $here/good.def > "$work/moved_pin.def"
sed 's/( last1 SI ) ( last1 D )/( last1 D )/' $here/good.def > "$work/cut_chain.def"
sed 's/( first1 SI ) ;/( first1 SI ) + ROUTED M7 ( 1980 500 ) ( 1980 1500 ) ;/' $here/good.def > "$work/high_wire.def"
sed 's/( first1 SI ) ;/( first1 SI ) + ROUTED M6 ( 500 800 ) ( 1500 800 ) ;/' $here/good.def > "$work/band_wire.def"
for case in moved_pin:pin_sides cut_chain:scan/chains high_wire:routing_layers/layout band_wire:keepouts/wires \
  tall_die:outline/die routed_low:utilization barred:barred_cells/barred; do
  name=${case%%:*}
  caught "$name" "${case#*:}" lpm_tile "$work/$name.def" $here/settings.mk
done

# a barred cell in a further stage
caught barred_stage barred_cells/floorplan lpm_tile $here/good.def $here/settings.mk --stage floorplan="$work/barred.def"

# a top die that is its setting but no whole number of bump pitches, and one that is whole but not its setting
caught top_short outline/bumps castlebar_lpm "$work/top_short.def" $here/settings_top.mk
shows top_short outline/die
caught top_whole outline/die castlebar_lpm "$work/top_whole.def" $here/settings_top.mk
shows top_whole outline/bumps

echo "check_layout test PASS"
