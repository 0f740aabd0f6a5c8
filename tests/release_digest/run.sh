#!/bin/bash
# The digest check passes on an unchanged build, also when only a GDS date
# moved, and fails on one changed byte, on a missing file and on a cut GDS.
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
check="python3 scripts/eco/release_digest.py --build $work/build --list $work/list"
fail=0

gds() {
  python3 - "$1" "$2" <<'PYTHON'
import struct, sys
year = int(sys.argv[2])
def record(kind, datatype, body=b""):
    return struct.pack(">HBB", 4 + len(body), kind, datatype) + body
date = struct.pack(">12H", year, 1, 2, 3, 4, 5, year, 1, 2, 3, 4, 5)
data = (record(0x00, 0x02, struct.pack(">H", 600)) + record(0x01, 0x02, date) + record(0x02, 0x06, b"TOP\x00")
        + record(0x05, 0x02, date) + record(0x06, 0x06, b"CELL") + record(0x07, 0x00) + record(0x04, 0x00))
open(sys.argv[1], "wb").write(data)
PYTHON
}

mkdir -p "$work/build/level"
printf 'module level;\nendmodule\n' > "$work/build/level/final.v"
printf '*SPEF "IEEE 1481-1998"\n*DATE "one"\n*D_NET a 1.0\n' > "$work/build/level/final.spef"
gds "$work/build/level/final.gds" 2020
$check --write level/final.v level/final.spef level/final.gds > /dev/null || { echo "FAIL: write"; exit 1; }

expect() {
  local want=$1 label=$2
  $check > "$work/out" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status = 0 ]; } || { [ "$want" = fail ] && [ $status != 0 ]; }; then
    echo "ok: $label ($want)"
  else
    echo "FAIL: $label should $want"; cat "$work/out"; fail=1
  fi
}

expect pass "unchanged build"
gds "$work/build/level/final.gds" 2031
sed -i 's/^\*DATE .*/*DATE "two"/' "$work/build/level/final.spef"
expect pass "new GDS and SPEF dates"
sed -i 's/1.0/1.5/' "$work/build/level/final.spef"
expect fail "changed SPEF value"
sed -i 's/1.5/1.0/' "$work/build/level/final.spef"
printf 'module level;\n  wire a;\nendmodule\n' > "$work/build/level/final.v"
expect fail "changed netlist"
printf 'module level;\nendmodule\n' > "$work/build/level/final.v"
head -c 30 "$work/build/level/final.gds" > "$work/cut.gds" && mv "$work/cut.gds" "$work/build/level/final.gds"
expect fail "cut GDS"
gds "$work/build/level/final.gds" 2020
rm "$work/build/level/final.v"
expect fail "missing file"
exit $fail
