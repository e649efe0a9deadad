#!/bin/bash
# run from the repository root, with the output folder as the first argument
set -u

group=flow/abstracts/release_1_0_1/acq_group.lef
top=flow/abstracts/release_1_0_1/acq_top.lef
out=${1:-build/abstracts_probe}
mkdir -p "$out"
failures=0
cases=0

# check NAME pass|fail PATTERN FILE [REFERENCE]
check() {
  local name=$1 expect=$2 pattern=$3 file=$4 reference=${5:-$group}
  local log=$out/$name.log status last
  cases=$((cases + 1))
  python3 scripts/compare_abstracts.py "$reference" "$file" > "$log" 2>&1
  status=$?
  last=$(tail -n 1 "$log")
  if [ "$expect" = pass ] && [ $status -eq 0 ] && [[ $last == "compare_abstracts: pass"* ]] && grep -q -- "$pattern" "$log"; then
    echo "$name: passed as expected ($last)"
  elif [ "$expect" = fail ] && [ $status -ne 0 ] && [[ $last == "compare_abstracts: FAIL"* ]] && grep -q -- "$pattern" "$log"; then
    echo "$name: failed as expected ($(grep -m 1 -- "$pattern" "$log"))"
  else
    echo "$name: expected $expect with '$pattern', got exit $status ($last), see $log"
    failures=$((failures + 1))
  fi
}

# alter NAME SOURCE COMMAND... writes the altered copy and stops the probe if nothing changed
alter() {
  local name=$1 source=$2
  shift 2
  "$@" < "$source" > "$out/$name.lef"
  if cmp -s "$source" "$out/$name.lef"; then
    echo "$name: the alteration changed nothing"
    exit 1
  fi
}

# unchanged and reordered copies
cp "$group" "$out/unchanged.lef"
check unchanged pass "acq_group: CLASS BLOCK" "$out/unchanged.lef"

alter reordered "$group" python3 -c '
import re, sys
text = sys.stdin.read()
head, rest = text.split("  PIN ", 1)
body, tail = ("  PIN " + rest).split("  OBS", 1)
pins = re.findall(r"  PIN .*?\n  END \S+\n", body, re.S)
assert "".join(pins) == body
pins = [re.sub(r"((?:        RECT .*\n)+)", lambda match: "".join(reversed(match.group(1).splitlines(True))), pin) for pin in pins]
sys.stdout.write(head + "".join(reversed(pins)) + "  OBS" + tail)'
check reordered pass "acq_group: CLASS BLOCK" "$out/reordered.lef"

alter antenna "$group" sed '0,/ANTENNAPARTIALMETALAREA 1.703900 LAYER Metal2/s//ANTENNAPARTIALMETALAREA 2.703900 LAYER Metal2/'
check antenna pass "pin config_addr\[0\]: antenna figures differ" "$out/antenna.lef"

# pin config_addr[0] moved by one manufacturing grid step and by one Metal2 track
alter moved_grid "$group" sed 's/RECT  472.7 887.58 472.9 888.3 ;/RECT  472.705 887.58 472.905 888.3 ;/'
check moved_grid fail "pin config_addr\[0\]: Metal2 shape (472.7 887.58 472.9 888.3) moved by (0.005 0)" "$out/moved_grid.lef"

alter moved_track "$group" sed 's/RECT  472.7 887.58 472.9 888.3 ;/RECT  473.18 887.58 473.38 888.3 ;/'
check moved_track fail "pin config_addr\[0\]: Metal2 shape (472.7 887.58 472.9 888.3) moved by (0.48 0)" "$out/moved_track.lef"

alter pin_removed "$group" sed '/^  PIN config_addr\[1\]$/,/^  END config_addr\[1\]$/d'
check pin_removed fail "pin config_addr\[1\]: missing from the new abstract" "$out/pin_removed.lef"

alter size "$group" sed 's/^  SIZE 1754.4 BY 888.3 ;/  SIZE 1754.88 BY 888.3 ;/'
check size fail "SIZE (1754.88 888.3), reference (1754.4 888.3)" "$out/size.lef"

alter layer "$group" sed '/^  PIN config_addr\[0\]$/,/^  END config_addr\[0\]$/s/^      LAYER Metal2 ;/      LAYER Metal3 ;/'
check layer fail "pin config_addr\[0\]: Metal3 shape (472.7 887.58 472.9 888.3) only in the new abstract" "$out/layer.lef"

alter direction "$group" sed '/^  PIN config_addr\[0\]$/,/^  END config_addr\[0\]$/s/DIRECTION INPUT/DIRECTION OUTPUT/'
check direction fail "pin config_addr\[0\]: DIRECTION OUTPUT, reference INPUT" "$out/direction.lef"

alter supply_stripe "$group" sed '/^        RECT  1742 7.34 1744.2 881.37 ;$/d'
check supply_stripe fail "pin VDD: TopMetal1 shape (1742 7.34 1744.2 881.37) missing" "$out/supply_stripe.lef"

alter obs_layer "$group" sed '/^  OBS$/,/^  END$/{/^    LAYER TopMetal1 ;$/,+1d}'
check obs_layer fail "OBS: TopMetal1 shape (0 0 1754.4 888.3) missing" "$out/obs_layer.lef"

# files that the comparison cannot read in full
alter truncated "$group" head -c 46000
check truncated fail "file ends inside a statement or block (truncated?)" "$out/truncated.lef"

alter no_end_library "$group" head -n -1
check no_end_library fail "file ends without END LIBRARY" "$out/no_end_library.lef"

alter polygon "$group" sed 's/RECT  472.7 887.58 472.9 888.3 ;/POLYGON 472.7 887.58 472.9 887.58 472.9 888.3 472.7 888.3 ;/'
check polygon fail "POLYGON in PORT is a construct that this comparison does not read" "$out/polygon.lef"

check missing fail "cannot read $out/missing.lef" "$out/missing.lef"

# the top, and a level compared with the other level's reference
cp "$top" "$out/top_unchanged.lef"
check top_unchanged pass "acq_top: CLASS BLOCK" "$out/top_unchanged.lef" "$top"

alter top_supply_grid "$top" sed 's/RECT  9.6 3733.295 3014.88 3738.295 ;/RECT  9.6 3733.3 3014.88 3738.3 ;/'
check top_supply_grid fail "pin VDD: TopMetal2 shape (9.6 3733.295 3014.88 3738.295) moved by (0 0.005)" "$out/top_supply_grid.lef" "$top"

check wrong_level fail "macro acq_group: missing from the new abstract" "$out/top_unchanged.lef"

if [ $failures -ne 0 ]; then
  echo "abstract probe: FAIL, $failures of $cases cases not as expected"
  exit 1
fi
echo "abstract probe: pass, $cases cases as expected"
