#!/usr/bin/env bash
# the grid current check on small segment lists: within the bounds it passes; a Metal1 segment
# above its minimum-width bound, a via above one cut's limit, a line that does not parse and a
# missing net each fail it
set -u
out=${1:-build/grid_current_test}
lef=${2:?technology LEF}
header="Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
status=0

write_case() {
  local name=$1 vdd=$2 vss=$3
  mkdir -p "$out/$name/ir"
  printf '%s\n%b' "$header" "$vdd" > "$out/$name/ir/VDD.current.csv"
  [ -n "$vss" ] && printf '%s\n%b' "$header" "$vss" > "$out/$name/ir/VSS.current.csv"
  return 0
}

expect() {
  local want=$1 name=$2
  python3 scripts/grid_current.py --lef "$lef" "$out/$name" > "$out/$name.txt" 2>&1
  local got=$?
  if [ "$got" -eq "$want" ]; then
    echo "grid current test: $name: exit $got as expected"
  else
    echo "grid current test: $name: exit $got, expected $want"; cat "$out/$name.txt"; status=1
  fi
}

rm -rf "$out"
good="Metal1,0,0,Metal1,1,0,1.5e-4\nMetal1,1,0,Metal2,1,0,3.9e-4\nMetal5,1,0,TopMetal1,1,0,1.3e-3\n"
write_case within "$good" "$good"
write_case metal1_over "Metal1,0,0,Metal1,1,0,1.7e-4\n" "$good"
write_case via_over "$good" "Metal3,0,0,Metal4,0,0,4.1e-4\n"
write_case unparsed "$good" "Metal1,0,0,Metal1,1,0,0.1 mA\n"
write_case missing_net "$good" ""

expect 0 within
expect 1 metal1_over
expect 1 via_over
expect 1 unparsed
expect 1 missing_net
[ "$status" -eq 0 ] && echo "grid current test: PASS" || echo "grid current test: FAIL"
exit $status
