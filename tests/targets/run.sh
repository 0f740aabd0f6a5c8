#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

here=tests/targets
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

check() {
  python3 scripts/targets/targets.py --tile "$1" --top "$2" --flat "$3" > "$4" 2>&1
}

# good figures
if ! check $here/good_tile.rpt $here/good_top.rpt $here/good_flat.rpt "$work/good.log"; then
  cat "$work/good.log"
  echo "targets test FAIL: the good figures did not pass"
  exit 1
fi

# a skew over the limit, a utilization left out, a wide channel, a far tile clock
sed 's/^slow.clock_skew_ps .*/slow.clock_skew_ps 80.5/' $here/good_tile.rpt > "$work/skew.rpt"
grep -v utilization $here/good_tile.rpt > "$work/no_util.rpt"
sed 's/channel_max_um .*/channel_max_um 10.2/' $here/good_top.rpt > "$work/channel.rpt"
sed 's/^func.fast.worst_tile_clock_offset_ps .*/func.fast.worst_tile_clock_offset_ps -41.0/' $here/good_flat.rpt \
  > "$work/offset.rpt"
cases=(
  "skew:$work/skew.rpt $here/good_top.rpt $here/good_flat.rpt:slow.clock_skew_ps"
  "no_util:$work/no_util.rpt $here/good_top.rpt $here/good_flat.rpt:slow.utilization_pct"
  "channel:$here/good_tile.rpt $work/channel.rpt $here/good_flat.rpt:func.slow.tile_channel_max_um"
  "offset:$here/good_tile.rpt $here/good_top.rpt $work/offset.rpt:func.fast.worst_tile_clock_offset_ps"
)
for case in "${cases[@]}"; do
  IFS=: read -r name files item <<< "$case"
  # shellcheck disable=SC2086
  if check $files "$work/$name.log" || ! grep -q "^FAIL $item" "$work/$name.log"; then
    cat "$work/$name.log"
    echo "targets test FAIL: $name was not caught by $item"
    exit 1
  fi
done
# a tile clock 35 ps off passes the plan's 40 ps and fails the derivative's 30 ps
sed 's/^func.slow.worst_tile_clock_offset_ps .*/func.slow.worst_tile_clock_offset_ps 35.0/' $here/good_flat.rpt \
  > "$work/offset_35.rpt"
if ! check $here/good_tile.rpt $here/good_top.rpt "$work/offset_35.rpt" "$work/offset_40.log"; then
  cat "$work/offset_40.log"
  echo "targets test FAIL: an offset of 35 ps failed the 40 ps bound"
  exit 1
fi
if python3 scripts/targets/targets.py --tile $here/good_tile.rpt --top $here/good_top.rpt --flat "$work/offset_35.rpt" \
  --offset-limit 30 > "$work/offset_30.log" 2>&1 || ! grep -q "^FAIL func.slow.worst_tile_clock_offset_ps" "$work/offset_30.log"; then
  cat "$work/offset_30.log"
  echo "targets test FAIL: an offset of 35 ps was not caught by the 30 ps bound"
  exit 1
fi
echo "targets test PASS: good figures pass, $((${#cases[@]} + 1)) bad ones fail"
