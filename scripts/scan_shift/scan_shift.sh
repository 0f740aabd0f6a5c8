#!/usr/bin/env bash
# usage: scan_shift.sh LEVEL BUILD_DIR CELL_MODELS NETLIST [NETLIST ...] [-- MODEL ...]
set -uo pipefail

level=$1
build=$2
cells=$3
shift 3
netlists=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  netlists+=("$1")
  shift
done
[ $# -gt 0 ] && shift
models=("$@")

case $level in
  lpm_tile) chains=2 defines=() ;;
  castlebar_lpm) chains=18 defines=(-DSCAN_TOP) ;;
  *) echo "SCAN FAIL unknown level $level"; exit 1 ;;
esac
here=$(dirname "$0")
threads=${SCAN_THREADS:-4}
mkdir -p "$build"

# structure: length and polarity of each chain
python3 "$here/chains.py" "$level" $chains "${netlists[@]}" \
  --plusargs "$build/chains.plusargs" --order "$build/chains.order" | tee "$build/trace.log"
trace_status=${PIPESTATUS[0]}

# shift simulation
start=$(date +%s)
verilator --binary --timing -j "$threads" --top-module scan_tb -GCHAINS=$chains "${defines[@]}" \
  --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$build/obj" -o scan_tb \
  "$here/scan_tb.sv" "${netlists[@]}" "${models[@]}" "$cells" > "$build/build.log" 2>&1
if [ $? != 0 ]; then
  grep -m 10 '%Error' "$build/build.log"
  echo "SCAN FAIL $level: the bench does not build"
  exit 1
fi
built=$(date +%s)
"$build/obj/scan_tb" $(cat "$build/chains.plusargs") +period_ns=10.0 +verilator+rand+reset+2 +verilator+seed+1 \
  > "$build/shift.log" 2>&1
sim_status=$?
grep -E '^(chain|SCAN)' "$build/shift.log"
echo "scan $level: build $((built - start)) s, shift $(($(date +%s) - built)) s"

last=$(grep -E '^SCAN (PASS|FAIL)' "$build/shift.log" | tail -n 1)
if [ $trace_status = 0 ] && [ $sim_status = 0 ] && [[ $last == "SCAN PASS"* ]]; then
  echo "SCAN PASS $level"
  exit 0
fi
echo "SCAN FAIL $level"
exit 1
