#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

judge=scripts/power_runs/window_table.py
table=tests/cases/power_windows/virus_highest.tsv
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# a table in which the virus run is highest at every level
if ! python3 $judge $table > "$work/good.log" 2>&1; then
  cat "$work/good.log"
  echo "power windows test FAIL: the good table did not pass"
  exit 1
fi

# one bad table a level: another run's window above the virus run, or its bound above it
sed 's/^\(test=entries\ttile\t[^\t]*\t[^\t]*\t[^\t]*\t\)1.5000/\17.0000/' $table > "$work/tile_window.tsv"
sed 's/^\(test=lookups\ttop\t[^\t]*\t[^\t]*\t[^\t]*\t[^\t]*\t\)4.2000/\14.6000/' $table > "$work/top_bound.tsv"
sed 's/^\(test=lookups\tslice\t[^\t]*\t[^\t]*\t[^\t]*\t[^\t]*\t\)13.000/\158.000/' $table > "$work/slice_bound.tsv"
sed '/^test=virus\tslice/d' $table > "$work/slice_missing.tsv"
sed 's/^\(test=virus\tslice\t[^\t]*\t[^\t]*\t[^\t]*\t\)57.500/\1nan-/' $table > "$work/slice_unread.tsv"
for case in tile_window:tile top_bound:top slice_bound:slice slice_missing:slice slice_unread:; do
  name=${case%%:*}
  level=${case#*:}
  if python3 $judge "$work/$name.tsv" > "$work/$name.log" 2>&1 || ! grep -q "^FAIL $level" "$work/$name.log"; then
    cat "$work/$name.log"
    echo "power windows test FAIL: $name was not caught"
    exit 1
  fi
  grep "^FAIL" "$work/$name.log"
done

echo "power windows test PASS"
