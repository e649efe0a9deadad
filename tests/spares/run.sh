#!/bin/bash
# the spare check on a routed layout of the level, which must pass, and on a copy with a wire of
# another net across one spare output's window, which must fail on that output alone
set -u
LEVEL=${LEVEL:-acq_top}
DEF=${1:-build/$LEVEL/final.def}
OUT=build/$LEVEL/spares_test
mkdir -p "$OUT/logs"
if [ ! -f "$DEF" ]; then
  echo "FAIL missing $DEF"
  exit 1
fi

fail=0
check() {
  make --no-print-directory -f flow/level.mk LEVEL="$LEVEL" RESULTS_DIR="$OUT" SPARES_FINAL_DEF="$1" \
    -o "$OUT/final.def" check-spares-final > "$OUT/$2.log" 2>&1
}

# layout as built
if check "$DEF" good && grep -q '^check_spares: pass' "$OUT/good.log"; then
  echo "pass: $DEF passes the spare check"
else
  echo "FAIL: $DEF fails the spare check (see $OUT/good.log)"
  fail=1
fi

# one window crossed
make --no-print-directory -f flow/level.mk LEVEL="$LEVEL" RESULTS_DIR="$OUT" -o "$OUT/final.def" \
  spares-case SPARES_CASE_DEF="$OUT/crossed.def" SPARES_CASE_SOURCE="$DEF" > "$OUT/case.log" 2>&1
probe=$(sed -n 's/^window_probe crosses //p' "$OUT/case.log")
if [ -z "$probe" ] || [ ! -f "$OUT/crossed.def" ]; then
  echo "FAIL: no crossed copy written (see $OUT/case.log)"
  fail=1
elif check "$OUT/crossed.def" crossed; then
  echo "FAIL: the spare check passes with $probe shut in"
  fail=1
elif grep -q "^  $probe: window .* crossed on Metal2 by window_probe" "$OUT/crossed.log" \
  && grep -q '^FAIL 1 of [0-9]* spare outputs are shut in' "$OUT/crossed.log"; then
  echo "pass: the spare check fails with $probe shut in"
else
  echo "FAIL: the spare check fails, but not on $probe alone (see $OUT/crossed.log)"
  fail=1
fi

if [ $fail -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
