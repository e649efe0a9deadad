#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${FAULT_OUT:-build/faults}
jobs=${JOBS:-2}
limit=${RUN_TIMEOUT:-900}
scan_limit=${SCAN_TIMEOUT:-2400}
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "fault probe: $*"
  exit 2
}

for tool in signoff verilator rsync patch python3 timeout make; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ] || fail "no SRAM models in $sram"
ls build/grade/*.lib > /dev/null 2>&1 || fail "build/grade holds no graded Liberty (make grade)"
grade=$(readlink -f build/grade)

# faults: every patch here, or the names or files given
patches=()
if [ $# -eq 0 ]; then
  patches=(tests/faults/*.patch)
  [ -e "${patches[0]}" ] || fail "no patch in tests/faults"
else
  for name in "$@"; do
    if [ -f "$name" ]; then
      patches+=("$name")
    elif [ -f "tests/faults/$name.patch" ]; then
      patches+=("tests/faults/$name.patch")
    else
      fail "no patch $name"
    fi
  done
fi

for patch in "${patches[@]}"; do
  head -n 1 "$patch" | grep -q '^deliberate fault' || fail "$patch: the first line does not mark a deliberate fault"
  if grep -qE "^\+.*\.test_enable *\(1'b[01]\)" "$patch" && sed -n 's|^+++ b/||p' "$patch" | grep -qv '^rtl/group/'; then
    fail "$patch: a test enable fault is simulated in scan shift on the partition only"
  fi
done

mkdir -p "$out"
out=$(readlink -f "$out")
design_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/acq_top.json'))['files']))") \
  || fail "cannot read designs/acq_top.json"

# copy of the working tree, with the fault applied when one is given
make_copy() {
  local copy=$1
  local patch=${2:-}
  rm -rf "$copy"
  mkdir -p "$copy/build" "$copy/out"
  rsync -a rtl tb tests model designs signoff constraints doc flow tools scripts grade Makefile "$copy/" || return 2
  ln -s "$grade" "$copy/build/grade"
  if [ -n "$patch" ]; then
    patch -d "$copy" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < "$patch" > "$copy/out/patch.log" 2>&1 \
      || return 3
  fi
  (cd "$copy" && verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module acq_top \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    tests/sim/sg13g2_slgcp_1.v $design_files) > "$copy/out/lint.log" 2>&1 || return 4
}

# runs that see the faulted module. a clock gate whose test enable is tied off shows only in scan
# shift, so such a fault takes the partition's netlist through placement and the scan shift
# simulation alone
runs_for() {
  local patch=$1
  local files
  files=$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$patch")
  if grep -qE "^\+.*\.test_enable *\(1'b[01]\)" "$patch"; then
    echo scan
    return 0
  fi
  echo top
  echo "$files" | grep -q '^rtl/group/' && echo group
  echo "$files" | grep -qE 'rtl/top/acq_(regs|merge|ahb|adc_fifo)\.v' && echo units_top
  echo "$files" | grep -qE 'rtl/group/group_(demod|lane|window|correlator|qualifier)\.v' && echo units_lane
  echo "$files" | grep -qE 'rtl/group/group_(list|config|report|history|replay)\.v' && echo units_memory
  echo "$files" | grep -qE 'rtl/top/(acq_chan|chan_[a-z_]+)\.v' && echo units_chan
  return 0
}

# one run on a copy. prints pass, error, or the failing runs of a fail
run_one() {
  local copy=$1
  local run=$2
  local log=$copy/out/$run.log
  local status
  case $run in
    top|group)
      (cd "$copy" && timeout -k 30 "$limit" signoff run "signoff/acq_$run.toml" --only design,bench -j 4 --out "out/$run") \
        > "$log" 2>&1
      status=$?
      [ $status -eq 124 ] && { echo "fail $run(hang)"; return; }
      python3 - "$copy/out/$run/report.json" "$run" "$status" <<'PYTHON'
import json
import sys

path, run, status = sys.argv[1], sys.argv[2], int(sys.argv[3])
try:
    report = json.load(open(path))
except (OSError, ValueError):
    print("error %s(no report)" % run)
    sys.exit()
failed = []
other = []
for check, body in report["checks"].items():
    for item in body.get("items", []):
        if item.get("status") == "pass":
            continue
        name = item.get("name", "")
        if check == "bench" and name.startswith("run/"):
            failed.append(name.split("=", 1)[-1])
        else:
            other.append("%s/%s" % (check, name))
if other:
    print("error %s(%s)" % (run, ",".join(other)))
elif failed:
    print("fail %s(%s)" % (run, ",".join(failed)))
elif status != 0 or report.get("verdict") != "PARTIAL":
    print("error %s(exit %d, %s)" % (run, status, report.get("verdict")))
else:
    print("pass")
PYTHON
      return
      ;;
    units_top)
      (cd "$copy" && timeout -k 30 "$limit" bash tests/unit/top_run.sh out/units_top) > "$log" 2>&1
      ;;
    units_lane)
      (cd "$copy" && BUILD=out/units_lane timeout -k 30 "$limit" sh tests/unit/group_lane_run.sh) > "$log" 2>&1
      ;;
    units_memory)
      (cd "$copy" && BUILD=out/units_memory timeout -k 30 "$limit" sh tests/unit/group_memory_run.sh) > "$log" 2>&1
      ;;
    units_chan)
      (cd "$copy" && timeout -k 30 "$limit" bash tests/unit/chan_run.sh out/units_chan) > "$log" 2>&1
      ;;
    scan)
      (cd "$copy" && timeout -k 30 "$scan_limit" make --no-print-directory place-group SYNTH_THREADS=4 PNR_THREADS=4) \
        > "$copy/out/place.log" 2>&1
      status=$?
      [ $status -eq 124 ] && { echo "error scan(placement time-out)"; return; }
      [ $status -ne 0 ] && { echo "error scan(placement exit $status)"; return; }
      (cd "$copy" && timeout -k 30 "$limit" make --no-print-directory scan-sim LEVEL=acq_group SIM_THREADS=4) > "$log" 2>&1
      status=$?
      [ $status -eq 0 ] && grep -q '^SCAN PASS' "$copy/build/sims/acq_group/scan/sim.log" && { echo pass; return; }
      [ $status -eq 124 ] && { echo "fail scan(hang)"; return; }
      # only chains that the simulation saw break are a catch, not a netlist that does not trace or build
      local chains
      chains=$(sed -nE 's/.*chain ([0-9]+) (does not repeat|shifts through).*/\1/p' "$copy/build/sims/acq_group/scan/sim.log" \
        2> /dev/null | sort -un | paste -sd, -)
      if [ $status -ne 0 ] && grep -q '^SCAN FAIL' "$copy/build/sims/acq_group/scan/sim.log" 2> /dev/null && [ -n "$chains" ]; then
        echo "fail scan(chains $chains)"
      else
        echo "error scan(exit $status, no chain seen failing)"
      fi
      return
      ;;
  esac
  status=$?
  [ $status -eq 0 ] && { echo pass; return; }
  [ $status -eq 124 ] && { echo "fail $run(hang)"; return; }

  # a failure that names no bench, such as a bench that does not build, is no catch
  local names
  names=$(sed -nE 's/^failed: ([a-z_]+) seed.*/\1/p; s/^FAIL  (group_[a-z]+_tb).*/\1/p; s/^FAIL  ([a-z]+) seed.*/\1/p' "$log" \
    | sort -u | paste -sd, -)
  if [ -z "$names" ]; then
    echo "error $run(exit $status, no failing bench named)"
    return
  fi
  echo "fail $run($names)"
}

# simulator builds take about 1 GB a copy, so only logs and reports stay
tidy() {
  local copy=$1
  rm -rf "$copy"/out/top/bench/obj "$copy"/out/group/bench/obj
  rm -rf "$copy"/build/acq_group/*.odb "$copy"/build/acq_group/*.def "$copy"/build/acq_group/synth_stages
  find "$copy/out" -mindepth 2 -maxdepth 2 -type d -path '*/units_*/*' -exec rm -rf {} +
}

# every run of one copy. the verdict file holds one line: caught, MISSED or ERROR, then the runs
probe() {
  local name=$1
  local patch=$2
  local copy=$out/$name
  local caught=()
  local errors=()
  local result
  make_copy "$copy" "$patch"
  case $? in
    0) ;;
    3) echo "ERROR the patch does not apply (see $copy/out/patch.log)" > "$out/$name.verdict"; return ;;
    4) echo "ERROR the faulted copy does not compile (see $copy/out/lint.log)" > "$out/$name.verdict"; return ;;
    *) echo "ERROR the copy failed" > "$out/$name.verdict"; return ;;
  esac
  for run in $(runs_for "$patch"); do
    result=$(run_one "$copy" "$run")
    case $result in
      pass) ;;
      fail*) caught+=("${result#fail }") ;;
      *) errors+=("${result#error }") ;;
    esac
  done
  tidy "$copy"
  if [ ${#errors[@]} -gt 0 ]; then
    echo "ERROR ${errors[*]}" > "$out/$name.verdict"
  elif [ ${#caught[@]} -gt 0 ]; then
    echo "caught ${caught[*]}" > "$out/$name.verdict"
  else
    echo "MISSED" > "$out/$name.verdict"
  fi
}

start=$(date +%s)
rm -f "$out"/*.verdict

# the unfaulted copy takes every run that any fault takes, and must pass them all
base=$out/unfaulted
make_copy "$base" "" || fail "the unfaulted copy failed (see $base/out)"
base_runs=$(for patch in "${patches[@]}"; do runs_for "$patch"; done | sort -u)
base_failed=0
for run in $base_runs; do
  result=$(run_one "$base" "$run")
  if [ "$result" != pass ]; then
    echo "unfaulted: $result"
    base_failed=1
  fi
done
tidy "$base"
if [ $base_failed -ne 0 ]; then
  echo "fault probe: FAIL, the unfaulted copy fails"
  exit 1
fi
echo "unfaulted: every run passes"

for patch in "${patches[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  probe "$(basename "$patch" .patch)" "$patch" &
done
wait

for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  verdict=$(cat "$out/$name.verdict" 2> /dev/null || echo "ERROR no verdict")
  printf '%-28s %s\n' "$name" "$verdict"
done | tee "$out/summary.txt"
missed=$(grep -cvE '^[a-z_]+ +caught' "$out/summary.txt")

echo "fault probe: ${#patches[@]} faults, $missed missed or in error, $(( $(date +%s) - start )) s"
[ "$missed" -eq 0 ]
