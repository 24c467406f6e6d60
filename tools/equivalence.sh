#!/bin/bash
set -euo pipefail
results=$1

# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real folder with its inputs below
work=$(realpath -m "$results/equivalence")
rm -rf "$work"
mkdir -p "$work/in"

gatesyn ref --top "$DESIGN_NAME" $(printf -- '--lib %s ' $LIB_FILES) --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $VERILOG_FILES

# the chains drive scan_out, which the RTL ties low, so the port leaves the compared copy too
python3 - "$results/place.v" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
body = re.sub(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ");" + body)
PY
cp -r "$results/hints" "$work/in/hints"

# The reference holds x where the RTL reads the five-entry record FIFO past its end, which its pointers never reach
# (gatesyn's SV-276, findings 'x MemRead'), and the netlist may hold any value there, so an x of the reference is
# taken as don't care. Any other x or undriven net in the findings stops the proof, so that this covers that read and
# the constant that the reference has always held.
unexpected=$(grep -E '^(x|undriven|z) ' "$work/in/findings.txt" \
    | grep -v -x -e "x MemRead in $DESIGN_NAME" -e "x Const in $DESIGN_NAME" || true)
if [ -n "$unexpected" ]; then
    echo "equivalence: the reference holds x that the proof would take as don't care: $unexpected" >&2
    exit 1
fi

libs=$(printf "'%s', " $LIB_FILES)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${libs%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
clock_gates: as_enables
constants: {scan_en: 0, scan_test_mode: 0}
hints: ['in/hints']
threads: $NUM_CORES
budget_wall_s: 1500
report_json: report.json
log_file: eqcheck.log
YAML

cd "$work"
eqcheck --config job.yaml
