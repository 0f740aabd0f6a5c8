#!/bin/bash
# The ECO's netlist compare passes on a patch of the expected shape and fails
# on a removed instance, a changed cell, an added instance outside the patch's
# names, a pin changed outside the patch, and a wrong count of changed pins.
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
fail=0

netlist() {
  local file=$1 d_net=$2 extra=$3 cell=${4:-INVx1_ASAP7_75t_R}
  cat > "$file" <<VERILOG
module top (a, y);
  input a;
  output y;
  wire n1;
  $cell \\u_inv  (.A(a),
    .Y(n1));
  DFFHQNx1_ASAP7_75t_R \\u_count[0]\$_DFF_P_  (.CLK(a),
    .D($d_net),
    .QN(y));
$extra
endmodule
VERILOG
}

compare() {
  python3 scripts/eco/netlist_diff.py "$work/start.v" "$work/final.v" --added 'eco1_*' \
    --changed 'u_count[[]*[]]$_DFF_P_/D' --expect-changed "$1" > "$work/out" 2>&1
}

expect() {
  local want=$1 label=$2 count=$3
  compare "$count"
  local status=$?
  if { [ "$want" = pass ] && [ $status = 0 ]; } || { [ "$want" = fail ] && [ $status != 0 ]; }; then
    echo "ok: $label ($want)"
  else
    echo "FAIL: $label should $want"; cat "$work/out"; fail=1
  fi
}

patch_cell='  OR2x2_ASAP7_75t_L eco1_or (.A(n1), .B(a), .Y(eco1_n));'
netlist "$work/start.v" n1 ""
netlist "$work/final.v" eco1_n "$patch_cell"
expect pass "patch of the expected shape" 1
expect fail "wrong count of changed pins" 2
netlist "$work/final.v" eco1_n "${patch_cell/eco1_or/spare_or}"
expect fail "added instance outside the patch" 1
netlist "$work/final.v" eco1_n "$patch_cell" INVx2_ASAP7_75t_R
expect fail "changed cell" 1
netlist "$work/final.v" n1 "$patch_cell"
sed -i 's/\.A(a),/.A(eco1_n),/' "$work/final.v"
expect fail "pin changed outside the patch" 1
netlist "$work/final.v" eco1_n "$patch_cell"
sed -i '/u_inv/,/Y(n1));/d' "$work/final.v"
expect fail "removed instance" 1
exit $fail
