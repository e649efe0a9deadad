#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

build=${BUILD:-build/unit/group_lane}
seeds=${SEEDS:-"1 2 3"}
sizes=${SIZES:-"32 36 40"}
mkdir -p $build

lane_rtl="rtl/common/clock_gate.v rtl/group/group_demod.v rtl/group/group_lane.v rtl/group/group_window.v
  rtl/group/group_correlator.v rtl/group/group_qualifier.v tests/sim/sg13g2_slgcp_1.v"
options="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Itests/unit"

verilator $options --top-module group_demod_tb -Mdir $build/demod -o group_demod_tb \
  tests/unit/group_demod_tb.sv rtl/group/group_demod.v rtl/common/clock_gate.v tests/sim/sg13g2_slgcp_1.v \
  > $build/demod_build.log 2>&1 \
  || { tail -20 $build/demod_build.log; exit 1; }
for size in $sizes; do
  verilator $options -GCORR_SYMBOLS=$size --top-module group_lane_tb -Mdir $build/lane_$size -o group_lane_tb \
    tests/unit/group_lane_tb.sv $lane_rtl > $build/lane_${size}_build.log 2>&1 \
    || { tail -20 $build/lane_${size}_build.log; exit 1; }
done

failed=0
check() {
  if grep -q "^PASS" $2; then
    echo "pass  $1"
  else
    echo "FAIL  $1 (see $2)"
    failed=1
  fi
}
for seed in $seeds; do
  $build/demod/group_demod_tb +seed=$seed > $build/demod.$seed.log 2>&1 || true
  check "group_demod_tb seed $seed" $build/demod.$seed.log
  for size in $sizes; do
    $build/lane_$size/group_lane_tb +seed=$seed > $build/lane_$size.$seed.log 2>&1 || true
    check "group_lane_tb CORR_SYMBOLS $size seed $seed" $build/lane_$size.$seed.log
  done
done
exit $failed
