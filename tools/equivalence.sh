#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

netlist=$1
folder=$2
libs=($FLOW_SLOW_LIBS)

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below.
mkdir -p "$folder/in"
folder=$(realpath "$folder")
rm -f "$folder"/in/* "$folder"/report.json "$folder"/eqcheck.log

# reference from the RTL, without the scan outputs, and with the unread pads
# that synthesis keeps
echo "equivalence: reference"
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
box_args=()
for box in $FLOW_BLACKBOXES; do
  box_args+=(--blackbox "$box")
done
gatesyn ref --top "$FLOW_TOP" "${lib_args[@]}" "${box_args[@]}" -G "DESCRIPTOR_DEPTH=$DESCRIPTOR_DEPTH" \
  --all-boxes --remove-port scan_out --findings "$folder/in/ref.findings" --threads "$FLOW_THREADS" \
  -o "$folder/in/ref.v" $FLOW_RTL > "$folder/ref.log" 2>&1 || { tail -20 "$folder/ref.log"; exit 1; }

# The bond pads are metal alone, and the layout netlist leaves them out as
# cover cells, so the reference drops them too. The scan enable is held low
# in both designs at its pad's output, since the pads are compared as boxes;
# clock gates take it as their test enable.
python3 - "$folder/in/ref.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
text, removed = re.subn(r"\n\s*bondpad_\w+\s+\S+\s*\([^;]*\);", "", text)
if removed != 55:
    sys.exit("removed %d bond pads from the reference, not 55" % removed)
enable = re.search(r"(u_pad_scan_en\s*\(\s*\.p2c\()\s*([^()]*?)\s*(\))", text)
if not enable or not enable.group(2):
    sys.exit("no net on the scan enable pad's output in the reference")
net = enable.group(2)
text = text[:enable.start(2)] + text[enable.end(2):]
text = re.sub(r"\nendmodule", "\n  assign %s = 1'b0;\nendmodule" % (net + " " if net.startswith("\\") else net), text, count=1)
open(sys.argv[1], "w").write(text)
EOF

# copy of the netlist without the scan outputs and the bond pads, which are
# layout only
python3 - "$netlist" "$folder/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*bondpad_\w+\s+\S+\s*\([^;]*\);", "", text)
text = re.sub(r"\n\s*output\s+\[5:0\]\s+scan_out;", "", text)
text = re.sub(r",\s*scan_out\b", "", text, count=1)
text = re.sub(r"\.pad\(scan_out\[\d\]\)", ".pad()", text)
if re.search(r"\bscan_out\b", text):
    sys.exit("scan_out is still in the netlist copy")
# The scan_out pads are boxes too, so their inputs are compared, and the
# stitched chains now drive them. Tie each one low, as in the reference.
pads = len(re.findall(r"\bu_pad_scan_out_\d\s*\(", text))
text, tied = re.subn(r"(u_pad_scan_out_\d\s*\(\s*\.c2p\()[^()]*?(\))", r"\g<1>1'b0\g<2>", text)
if tied == 0 or tied != pads:
    sys.exit("tied %d of %d scan_out pad inputs" % (tied, pads))
# The pads are compared as boxes, so the constant on scan_en stops at its
# pad. Tie the pad's output net low in the copy instead.
enable = re.search(r"(u_pad_scan_en\s*\(\s*\.p2c\()\s*([^()]*?)\s*(\))", text)
if not enable or not enable.group(2):
    sys.exit("no net on the scan enable pad's output")
net = enable.group(2)
text = text[:enable.start(2)] + text[enable.end(2):]
text = re.sub(r"\nendmodule", "\n  assign %s = 1'b0;\nendmodule" % (net + " " if net.startswith("\\") else net), text, count=1)
open(sys.argv[2], "w").write(text)
EOF

# Several unrelated clocks, so the guard against new pulses is off; crossings
# and glitches are left to the crossing checks of sign-off. Registers without
# a reset, such as the SRAM capture registers, may start anywhere in both.
# Where the RTL leaves a value open (an x, an index past the end), any value
# of the netlist may stand there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$folder/in/ref.findings"; then
  golden_x=dont_care
fi
libraries=$(for lib in "${libs[@]}"; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$FLOW_TOP'
verilog_design2_top: '$FLOW_TOP'
liberty_files: [${libraries%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['spi_sck', 'test_clk', 'refclk']
control_rule: off
reset: {rst_n: 0}
reset_cycles: 8
unset_registers: chosen_after_reset
constants: {scan_en: 0}
hints: ['$(realpath "$EQUIVALENCE_STAGES")']
budget_wall_s: 1200
threads: $FLOW_THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

echo "equivalence: eqcheck"
cd "$folder"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAILED (eqcheck exit $status; 0 is the only pass)"
  exit 1
fi
echo "equivalence: passed"
