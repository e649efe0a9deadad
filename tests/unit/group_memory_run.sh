#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

build=${BUILD:-build/unit/group_memory}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
seeds=${SEEDS:-"1 2 3"}
mkdir -p $build

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps \
  -DFUNCTIONAL --top-module group_memory_tb -Mdir $build -o group_memory_tb \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  rtl/common/reset_sync.v rtl/common/clock_gate.v tests/sim/sg13g2_slgcp_1.v \
  rtl/common/sram_64x64.v rtl/common/sram_256x64.v rtl/common/sram_256x16.v \
  rtl/group/group_list.v rtl/group/group_config.v rtl/group/group_report.v \
  rtl/group/group_history.v rtl/group/group_replay.v \
  tests/unit/group_memory_tb.sv > $build/build.log 2>&1 || { tail -20 $build/build.log; exit 1; }

failed=0
for test in sparse mixed list replay stall reset; do
  for seed in $seeds; do
    $build/group_memory_tb +test=$test +seed=$seed > $build/$test.$seed.log 2>&1 || true
    if grep -q "^UNIT PASS" $build/$test.$seed.log; then
      echo "pass  $test seed $seed"
    else
      echo "FAIL  $test seed $seed (see $build/$test.$seed.log)"
      failed=1
    fi
  done
done
exit $failed
