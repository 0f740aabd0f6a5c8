#!/bin/bash
# The ECO stage's sign-off-like figures stop the stage under ECO_STOP_ON_SLACK=1:
# on the routed tile of release 1.1 they pass with the committed constraints,
# and fail on a copy whose output budget is 80 ps longer, which leaves the
# tile's outputs about 20 ps short at SS. Without the variable the same copy
# passes, as for the released levels. Needs build/lpm_tile's ECO results.
set -u
cd "$(dirname "$0")/../.."
tile=build/lpm_tile
for file in $tile/5_3_eco.def $tile/reports/eco_final.spef; do
  test -s $file || { echo "FAIL: missing $file"; exit 1; }
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# libraries and views as the stage's make rule gives them
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
libs=""
for vt in LVT RVT SLVT; do
  libs+=" $lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz $lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
  libs+=" $lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz $lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  zcat -f $lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    | sed '/when : "(ENA) + (!ENA \\* SE)";/d' > $work/SEQ_${vt}_SS.lib
  libs+=" $work/SEQ_${vt}_SS.lib"
done
lefs="$lef/asap7_tech_1x_201209.lef"
for vt in L R SL SRAM; do lefs+=" $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"; done

# constraints with a longer output budget
mkdir -p $work/tight
cp constraints/lpm_tile_func.sdc $work/tight/
sed 's/-max 620 \$data_outputs/-max 700 $data_outputs/' constraints/lpm_tile_common.sdc > $work/tight/lpm_tile_common.sdc
cmp -s constraints/lpm_tile_common.sdc $work/tight/lpm_tile_common.sdc \
  && { echo "FAIL: the output budget was not found in the constraints"; exit 1; }

figures() {
  local label=$1 sdc=$2 stop=$3
  FIG_LIBS="$libs" FIG_LEFS="$lefs" FIG_DEF=$tile/5_3_eco.def FIG_SPEF=$tile/reports/eco_final.spef \
    FIG_SDC=$sdc FIG_VARS="SCAN_EN 0" FIG_LABEL=func_SS FIG_OUT=$work/$label.txt ECO_STOP_ON_SLACK=$stop \
    openroad -exit -no_init -no_splash -threads 1 flow/scripts/eco_figures.tcl > $work/$label.log 2>&1
  echo $? > $work/$label.status
}
figures committed constraints/lpm_tile_func.sdc 1 &
figures tight $work/tight/lpm_tile_func.sdc 1 &
figures tight_off $work/tight/lpm_tile_func.sdc "" &
wait

fail=0
expect() {
  local label=$1 want=$2 status
  status=$(cat $work/$label.status)
  if { [ $want = pass ] && [ "$status" = 0 ]; } || { [ $want = fail ] && [ "$status" = 1 ] && grep -q '^FAIL func_SS setup' $work/$label.log; }; then
    echo "ok: $label ($want, exit $status)"
  else
    echo "FAIL: $label should $want, exit $status"; tail -5 $work/$label.log; fail=1
  fi
}
expect committed pass
expect tight fail
expect tight_off pass
grep -h setup_slack $work/*.txt
exit $fail
