#!/bin/bash
# the clock slew check at the slow corner in func, on the level's final layout with its sign-off
# parasitics and every clock tree net four times as heavy, which it must fail. make clock-slew-group
# and clock-slew-top judge the parasitics as they are.
set -u
LEVEL=${LEVEL:-acq_top}
CORNER=slow_1p08V_125C_aged
RUN=func.$CORNER
SPEF=build/views/$LEVEL/spef/${LEVEL}_$CORNER.spef
LAYOUT=build/$LEVEL/final.odb
OUT=build/$LEVEL/clock_slew_test
rm -rf "$OUT"
mkdir -p "$OUT"
for file in "$SPEF" "$LAYOUT"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    exit 1
  fi
done

check() {
  make --no-print-directory -f flow/level.mk -f flow/checks.mk LEVEL="$LEVEL" RESULTS_DIR="$OUT/$2" \
    SLEW_LAYOUT="$LAYOUT" SLEW_SPEF="$1" "clock-slew.$RUN" > "$OUT/$2.log" 2>&1
}

fail=0
if ! python3 tests/clock_slew/scale_spef.py "$SPEF" "$OUT/heavy.spef" --nets 'clknet_*' --factor 4 > "$OUT/scale.log" 2>&1; then
  echo "FAIL: no heavy copy written (see $OUT/scale.log)"
  fail=1
elif check "$OUT/heavy.spef" heavy; then
  echo "FAIL: the check passes with $(cat "$OUT/scale.log")"
  fail=1
elif grep -Eq '^clock slew FAIL .* [1-9][0-9]* over ' "$OUT/heavy/logs/clock_slew_$RUN.log"; then
  echo "pass: the check fails with $(cat "$OUT/scale.log"): $(sed -n 's/^clock slew FAIL //p' "$OUT/heavy/logs/clock_slew_$RUN.log")"
else
  echo "FAIL: the check fails on the heavy copy for another reason (see $OUT/heavy.log)"
  fail=1
fi

if [ $fail -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
