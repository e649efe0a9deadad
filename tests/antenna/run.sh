#!/usr/bin/env bash
# the strict antenna check on two small layouts: it must fail the plate whose diode joins only
# through Metal3 (which the kit's deck passes) and pass the one whose diode joins at Metal1
set -u
out=${1:-build/antenna_test}
python=${PYTHON_EXE:-python3}
mkdir -p "$out"
"$python" tests/antenna/make_cases.py "$out" || { echo "antenna test: the cases were not written"; exit 1; }

status=0
expect() {
  local want=$1 kind=$2 case=$3
  local flag=""
  [ "$kind" = stock ] && flag=--stock
  python3 scripts/antenna_strict.py --gds "$out/$case.gds" --top "$case" --out "$out/$case" --threads 1 $flag \
    > "$out/${case}_$kind.txt" 2>&1
  local got=$?
  if [ "$got" -eq "$want" ] && { [ "$want" -eq 0 ] || grep -q "Ant.b_Metal2: " "$out/${case}_$kind.txt"; }; then
    echo "antenna test: $case, $kind deck: exit $got as expected"
  else
    echo "antenna test: $case, $kind deck: exit $got, expected $want"; cat "$out/${case}_$kind.txt"; status=1
  fi
}
expect 1 strict late_diode
expect 0 stock late_diode
expect 0 strict early_diode
[ "$status" -eq 0 ] && echo "antenna test: PASS" || echo "antenna test: FAIL"
exit $status
