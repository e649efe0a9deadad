#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/replay_rules}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period_ns=7.2727
rm -rf "$out"
mkdir -p "$out/verdicts"

models="$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v $kit/RM_IHPSG13_1P_256x16_c2_bm_bist.v tests/sim/sg13g2_slgcp_1.v"

design_key() {
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' "designs/$1.json" "$2"
}

bench_key() {
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"][sys.argv[2]]))' "designs/$1.json" "$2"
}

group_files=$(design_key acq_group files)
top_files=$(design_key acq_top files)
group_bench=$(bench_key acq_group files)
mapfile -t top_runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/acq_top.json"))["bench"]["plusargs"]))')

# a copy of the replay engine with two faults that plusargs switch on: +fault_header bumps replay_number
# after byte 100, +fault_offer offers the first byte two cycles early
fault=$out/fault/group_replay.v
mkdir -p "$out/fault"
python3 - rtl/group/group_replay.v "$fault" <<'EOF'
import sys
text = open(sys.argv[1]).read()
edits = [
    ("  localparam OFFER_DELAY = 4'd9;\n",
     "  reg fault_header = 1'b0;\n"
     "  reg fault_offer = 1'b0;\n"
     "  initial begin\n"
     "    fault_header = $test$plusargs(\"fault_header\");\n"
     "    fault_offer = $test$plusargs(\"fault_offer\");\n"
     "  end\n"
     "  wire [3:0] OFFER_DELAY = fault_offer ? 4'd7 : 4'd9;\n"),
    ("      end else if (finishing) begin\n        running        <= 1'b0;\n",
     "      end else if (fault_header && taken && taken_count == 8'd100) begin\n"
     "        replay_number  <= replay_number + 8'd1;\n"
     "      end else if (finishing) begin\n        running        <= 1'b0;\n"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit("group_replay.v no longer holds the text that the fault edit replaces: " + old.strip())
    text = text.replace(old, new)
open(sys.argv[2], "w").write(text)
EOF
group_fault_files=${group_files/rtl\/group\/group_replay.v/$fault}
top_fault_files=${top_files/rtl\/group\/group_replay.v/$fault}

build() {
  local name=$1
  local top=$2
  shift 2
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module "$top" -Mdir "$out/$name" -o bench "$@" \
      > "$out/$name.build.log" 2>&1; then
    echo "build of $name failed ($out/$name.build.log)"
    exit 1
  fi
}

# expect NAME LABEL pass|fail PATTERN PLUSARGS..., judged into verdicts/NAME.LABEL
expect() {
  local name=$1
  local label=$2
  local outcome=$3
  local pattern=$4
  shift 4
  local log="$out/$name.$label.log"
  local status=0
  local last
  local line
  local shortest
  "$out/$name/bench" "$@" > "$log" 2>&1 || status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1 || true)
  line=$(grep -E -m 1 "$pattern" "$log" || true)
  if [ "$outcome" = pass ] && [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '%Error' "$log"; then
    shortest=$(sed -n 's/.* offered \([0-9]*\) cycles after .*the shortest so far$/\1/p' "$log" | sort -n | head -n 1 || true)
    if [ -n "$shortest" ]; then
      echo "as expected: $name $label passes (shortest distance $shortest cycles)"
    else
      echo "as expected: $name $label passes (no replay followed another)"
    fi
  elif [ "$outcome" = fail ] && [ $status -ne 0 ] && [ -n "$line" ]; then
    echo "as expected: $name $label fails: ${line#*%Error: }"
  else
    echo "NOT as expected: $name $label should $outcome, exit $status, last line '$last' ($log)"
  fi > "$out/verdicts/$name.$label"
}

# at most four runs at a time
launched=0

launch() {
  launched=$((launched + 1))
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n || true
  done
  expect "$@" &
}

changed='replay [0-9]+ changed from .* before its last byte was taken'

# checker alone
build unit replay_rules_tb tb/replay_rules.sv tests/replay_rules/replay_rules_tb.sv
launch unit good pass 'BENCH PASS'
launch unit distance9 fail 'offered 9 cycles after the last byte' +distance=9
launch unit distance10 fail 'offered 10 cycles after the last byte' +distance=10
launch unit number fail "$changed" +change=number
launch unit channel_last_byte fail "$changed" +change=channel +change_byte=255
launch unit lost_first_byte fail "$changed" +change=lost +change_byte=0 +change_replay=1
wait

# partition bench on the RTL and on the faulty copy
build group acq_group_tb $models $group_files $group_bench
build group_fault acq_group_tb $models $group_fault_files $group_bench
launch group replay pass 'BENCH PASS' +test=replay +period_ns=$period_ns
launch group_fault replay pass 'BENCH PASS' +test=replay +period_ns=$period_ns
launch group_fault header fail "$changed" +fault_header +max_errors=100000 +test=replay +period_ns=$period_ns
launch group_fault offer fail 'offered 9 cycles after the last byte' +fault_offer +max_errors=100000 +test=replay \
  +period_ns=$period_ns
wait

# top bench with the checker bound into every partition, every run on the RTL, and the faulty copy
top_bench="tb/replay_rules.sv tests/replay_rules/acq_group_bind.sv tb/acq_top_tb.sv"
build top acq_top_tb $models $top_files $top_bench
build top_fault acq_top_tb $models $top_fault_files $top_bench
for plusargs in "${top_runs[@]}"; do
  label=${plusargs//+/}
  launch top "${label// /,}" pass 'BENCH PASS' $plusargs +period_ns=$period_ns
done
launch top_fault header fail "u_group[0-3]\.u_replay_rules: $changed" +fault_header +max_errors=100000 \
  +test=replay_off +period_ns=$period_ns
launch top_fault offer fail 'u_group[0-3]\.u_replay_rules: replay [0-9]+ .* offered 9 cycles after the last byte' \
  +fault_offer +max_errors=100000 +test=replay_off +period_ns=$period_ns
wait

cat "$out"/verdicts/*
expected=$(cat "$out"/verdicts/* | grep -c '^as expected' || true)
echo "replay rules: $expected of $launched runs as expected"
[ "$expected" -eq "$launched" ]
