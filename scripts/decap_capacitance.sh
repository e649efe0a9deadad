#!/usr/bin/env bash
# capacitance between the rails of the kit's decap cells at each corner, from a small-signal AC
# run of the kit's cell netlist with its transistor models. the flow's DECAP_CELLS take the slow
# corner's figures. usage: scripts/decap_capacitance.sh [WORK_DIR]
set -euo pipefail
work=${1:-build/decap_capacitance}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/ngspice
mkdir -p "$work"
# ngspice reads the kit's model paths from its start-up file in the working folder
cp "$kit/.spiceinit" "$work/.spiceinit"

status=0
for corner in "slow 1.08 125 mos_ss" "typical 1.20 25 mos_tt" "fast 1.32 -40 mos_ff"; do
  set -- $corner
  cat > "$work/decap_$1.cir" <<DECK
* decap cells between VDD and VSS, $1 corner
.param supply = $2
.option temp = $3
.lib cornerMOSlv.lib $4
.include sg13g2_stdcell.spice

Vdd4 vdd4 0 dc {supply} ac 1
X4 vdd4 0 sg13g2_decap_4
Vdd8 vdd8 0 dc {supply} ac 1
X8 vdd8 0 sg13g2_decap_8

.control
ac lin 1 1meg 1meg
let c4 = abs(imag(i(vdd4))) / (2 * pi * 1e6)
let c8 = abs(imag(i(vdd8))) / (2 * pi * 1e6)
print c4 c8
.endc
.end
DECK
  log=$work/decap_$1.log
  if ! (cd "$work" && PDK=ihp-sg13g2 ngspice -b "decap_$1.cir") > "$log" 2>&1; then
    echo "decap capacitance FAIL $1: ngspice failed, see $log"
    status=1
    continue
  fi
  c4=$(sed -n 's/^c4 = \([-0-9.e+]*\)$/\1/p' "$log")
  c8=$(sed -n 's/^c8 = \([-0-9.e+]*\)$/\1/p' "$log")
  if [ -z "$c4" ] || [ -z "$c8" ]; then
    echo "decap capacitance FAIL $1: no result in $log"
    status=1
    continue
  fi
  python3 -c "import sys; print(f'decap capacitance {sys.argv[1]} {sys.argv[2]} V {sys.argv[3]} C: sg13g2_decap_4 {float(sys.argv[4]) * 1e15:.1f} fF, sg13g2_decap_8 {float(sys.argv[5]) * 1e15:.1f} fF')" "$1" "$2" "$3" "$c4" "$c8"
done
exit $status
