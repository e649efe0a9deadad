#!/bin/sh
# usage: tools/equiv.sh NETLIST, with DESIGN_NAME, RTL_FILES, LIB_FILES, RESULTS_DIR and the
# EQUIV_* settings of the level in the environment
set -eu
netlist=$1

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath "$RESULTS_DIR")/equiv
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$RESULTS_DIR/synth_stages" "$work/in/stages"

# reference, without the scan outputs that the rtl ties low
libs=""
job_libs=""
for lib in $LIB_FILES; do
  libs="$libs --lib $(realpath "$lib")"
  job_libs="$job_libs${job_libs:+, }'$(realpath "$lib")'"
done
gatesyn ref --top "$DESIGN_NAME" $libs --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES

# netlist copy with the scan outputs made inner wires
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"^\s*output\s+(\[[^]]*\]\s+)?scan_out;", r" wire \1scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ";" + body)
PY

# an x that the rtl leaves open, such as a read past the end of an array, may take any value
# in the netlist wherever the reference's findings name one
golden_x=free
if grep -q -E "^(x|undriven|full_case|parallel_case) " "$work/in/findings.txt"; then
  golden_x=dont_care
fi

# registers that reset to 1 sit in flops with a clear and store the complement, since the
# kit's only flop with a set pin is a scan flop that synthesis does not use. the control rule
# cannot pair them and stops (control-hazard), so it is off, and glitches on clocks and resets
# are left to sign-off's equivalence and crossing checks.
# spare flops, which nothing reads and the rtl lacks, pass as free registers. so would any other
# register that nothing reads, which the spare check rules out.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [$job_libs]
mode: replace
control_rule: off
golden_x: $golden_x
coarse_cells: true
clock: [$EQUIV_CLOCKS]
constants: {scan_en: 0}
reset: {$EQUIV_RESET}
reset_cycles: 2
hints: ['in/stages']
threads: $SYNTH_THREADS
budget_wall_s: $EQUIV_BUDGET
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
