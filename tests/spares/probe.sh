#!/bin/sh
# usage: tests/spares/probe.sh LEVEL [PLACED_DEF [FOLDER]]
# each fault goes into a copy of the placed layout, and the check named beside it must fail on
# that copy with the message given. the unchanged layout must pass.
set -u
level=$1
layout=${2:-build/$level/placed.def}
folder=${3:-build/spares_probe/$level}
mkdir -p "$folder/logs"
caught=0
missed=0

level_make() {
  make --no-print-directory -f flow/level.mk -f tests/spares/probe.mk LEVEL="$level" RESULTS_DIR="$folder" -o "$folder/place.odb" -o "$folder/final.def" "$@"
}

# expect NAME PATTERN COMMAND...: the command must fail with a line that matches the pattern
expect() {
  name=$1
  pattern=$2
  shift 2
  log=$folder/$name.log
  if "$@" > "$log" 2>&1; then
    echo "probe $name: the check passed, expected a failure ($log)"
    missed=$((missed + 1))
  elif line=$(grep -m 1 -E "$pattern" "$log"); then
    echo "probe $name: $line"
    caught=$((caught + 1))
  else
    echo "probe $name: failed without '$pattern' ($log)"
    tail -n 5 "$log"
    missed=$((missed + 1))
  fi
}

# unchanged layout
if level_make SPARES_DEF="$layout" check-spares > "$folder/unchanged.log" 2>&1; then
  echo "probe unchanged: $(grep '^spares ' "$folder/unchanged.log")"
else
  echo "probe unchanged: the check fails on $layout ($folder/unchanged.log)"
  grep -E '^(FAIL|spares )' "$folder/unchanged.log" | head -n 10
  missed=$((missed + 1))
fi

# faults, and at a level with a corridor one in its clusters
faults="input output cluster distance domain ties clock unread scan_enable chain"
corridor=0
if grep -q '^export NORTH_CORRIDOR' "flow/$level/config.mk"; then
  faults="$faults corridor"
  corridor=1
fi
for fault in $faults; do
  if ! level_make PROBE_DEF="$layout" PROBE_FAULT=$fault PROBE_OUT="$folder/$fault" spares-fault > "$folder/make_$fault.log" 2>&1; then
    echo "probe $fault: no faulty copy ($folder/logs/fault_$fault.log)"
    missed=$((missed + 1))
  fi
done
expect input "^FAIL spare input .* driven by" level_make SPARES_DEF="$folder/input.def" check-spares
expect output "^FAIL spare output .* drives" level_make SPARES_DEF="$folder/output.def" check-spares
expect cluster "^FAIL cluster .* has 1 sg13g2_nand2_1" level_make SPARES_DEF="$folder/cluster.def" check-spares
expect distance "^FAIL [0-9]+ cells lie farther" level_make SPARES_DEF="$folder/distance.def" check-spares
expect domain "^FAIL [0-9]+ registers of [a-z_]+ lie farther than [0-9.]+ um from every spare flop" level_make SPARES_DEF="$folder/domain.def" check-spares
worst=$(sed -n 's/.*worst distance \([0-9]*\) um.*/\1/p' "$folder/unchanged.log")
expect limit "^FAIL [0-9]+ cells lie farther than $((${worst:-1} - 1)) um" level_make SPARES_DEF="$layout" SPARE_DISTANCE=$((${worst:-1} - 1)) check-spares
if [ $corridor -eq 1 ]; then
  expect corridor "^FAIL [0-9]+ corridor cells lie farther" level_make SPARES_DEF="$folder/corridor.def" check-spares
fi
expect ties "^FAIL tie net .* more than 8" level_make SPARES_DEF="$folder/ties.def" check-spares
expect clock "^FAIL spare clock .* not from a clock port" level_make SPARES_DEF="$folder/clock.def" check-spares
expect port_clock "^FAIL spare clock .* not on a leaf of the tree" level_make SPARES_FINAL_DEF="$layout" check-spares-final
expect unread "^FAIL register .* is no spare" level_make SPARES_DEF="$folder/unread.def" check-spares
expect no_distance "^FAIL .* sets no SPARE_DISTANCE" level_make SPARES_DEF="$layout" SPARE_DISTANCE= check-spares
expect scan_enable "^FAIL spare flop .* test enable on" level_make CHECK_DEF="$folder/scan_enable.def" check-floorplan
expect chain "^FAIL chain [0-9]+ passes the spare flop" level_make CHECK_DEF="$folder/chain.def" check-floorplan
expect chain_trace "^FAIL: chain [0-9]+ passes the spare flop" make --no-print-directory -f tests/sims.mk scan-sim-$level \
  NETLIST_$level="$folder/chain.v" SIM_DIR="$folder/sims"

echo "probe $level: $caught faults caught, $missed missed"
test $missed -eq 0
