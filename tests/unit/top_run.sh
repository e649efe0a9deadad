#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/rtl_top/unit}
seeds=${SEEDS:-"1 2 3 4 5 6"}
mkdir -p "$out"

build() {
  local name=$1
  local top=$2
  shift 2
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --top-module "$top" -Mdir "$out/$name" -o bench "$@" > "$out/$name.build.log" 2>&1
}

build fifo top_fifo_tb rtl/common/sync_2ff.v rtl/common/reset_sync.v rtl/common/clock_gate.v tests/sim/sg13g2_slgcp_1.v rtl/top/acq_adc_fifo.v tests/unit/top_fifo_tb.sv

# the same bench with synchronizers that resolve a late input change bit by bit at random
build fifo_random top_fifo_tb tests/sim/random_sync/sync_2ff.v rtl/common/reset_sync.v rtl/common/clock_gate.v tests/sim/sg13g2_slgcp_1.v rtl/top/acq_adc_fifo.v tests/unit/top_fifo_tb.sv

build ahb top_ahb_tb rtl/common/sync_2ff.v rtl/common/reset_sync.v rtl/common/clock_gate.v tests/sim/sg13g2_slgcp_1.v rtl/top/acq_ahb.v rtl/top/acq_regs.v tests/unit/top_ahb_tb.sv
build ahb_random top_ahb_tb tests/sim/random_sync/sync_2ff.v rtl/common/reset_sync.v rtl/common/clock_gate.v tests/sim/sg13g2_slgcp_1.v rtl/top/acq_ahb.v rtl/top/acq_regs.v tests/unit/top_ahb_tb.sv
build merge top_merge_tb rtl/common/reset_sync.v rtl/common/clock_gate.v tests/sim/sg13g2_slgcp_1.v rtl/top/acq_regs.v rtl/top/acq_merge.v tests/unit/top_merge_tb.sv
build regs top_regs_tb rtl/common/reset_sync.v rtl/common/clock_gate.v tests/sim/sg13g2_slgcp_1.v rtl/top/acq_regs.v tests/unit/top_regs_tb.sv

passed=0
failed=0
for name in fifo fifo_random ahb ahb_random merge regs; do
  for seed in $seeds; do
    log="$out/$name.$seed.log"
    if "$out/$name/bench" +verilator+rand+reset+2 "+verilator+seed+$seed" > "$log" 2>&1; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "failed: $name seed $seed ($log)"
    fi
  done
done

echo "top units: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
