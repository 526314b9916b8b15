#!/bin/bash
set -eo pipefail
top=$1 sources=$2 netlist=$3 stages=$4 work=$5 wall=$6 libs=$7 clocks=${8:-clk} boxes=${9:-}

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/log.txt"
mkdir -p "$work/in"

# REFERENCE
# The scan outputs exist only in the netlist, after stitching, so both sides lose them.
lib_args=()
for lib in $libs; do
    lib_args+=(--lib "$lib")
done
for box in $boxes; do
    lib_args+=(--blackbox "$box")
done
mapfile -t files < "$sources"
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${files[@]}" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# NETLIST
# scan_out becomes an inner wire of the copy.
python3 - "$netlist" "$work/in/net.v" "$top" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(sys.argv[3]), text, re.S)
ports = [p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"]
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("scan_out declaration not found in the netlist")
open(sys.argv[2], "w").write(text)
PY
cp -r "$(realpath "$stages")" "$work/in/stages"

# JOB
cell_libs=$(printf "'%s', " $libs)
clock_list=$(printf "'%s', " $clocks)
# With several clocks the control rule is off, which leaves glitches and crossings to sign-off.
control_rule=""
if [ $(wc -w <<< "$clocks") -gt 1 ]; then
    control_rule="control_rule: off"
fi
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${cell_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
$control_rule
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $wall
threads: 4
report_json: 'report.json'
log_file: 'log.txt'
YAML

cd "$work"
eqcheck --config job.yaml
