#!/bin/bash
# equivalence of a netlist of the flow with the RTL
# usage: tools/eqcheck.sh NETLIST WORKDIR
# the checker refuses paths through links and inputs in its own folder, so the
# work folder is resolved and the inputs are copied one folder below it
set -euo pipefail

netlist=$(realpath "$1")
work=$(realpath -m "$2")
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
threads=${THREADS:-4}
stages=$(realpath "${STAGES_DIR:-build/sru/synth/stages}")
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}")

rm -rf "$work"
mkdir -p "$work/in"

libs=()
for flavour in L SL; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libs+=("$(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib* | sort | head -n 1)")
  done
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# reference without the scan outputs, which only the layout drives
gatesyn ref --top sru "${lib_args[@]}" --lib $platform/lib/NLDM/fakeram7_256x256.lib \
  --remove-port 'scan_out' -o "$work/in/ref.v" \
  --findings "$work/in/ref.findings" $rtl > "$work/ref.log" 2>&1

# netlist copy without the scan outputs
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\boutput\s+\[15:0\]\s+scan_out\s*;', 'wire [15:0] scan_out;', text)
text = re.sub(r'(module\s+sru\s*\()([^;]*)\);', lambda m: m.group(1) + re.sub(r',\s*scan_out\b', '', m.group(2)) + ');', text, count=1)
open(sys.argv[2], 'w').write(text)
PY

libs+=("$platform/lib/NLDM/fakeram7_256x256.lib")
liblist=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOJ
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'sru'
verilog_design2_top: 'sru'
liberty_files: [${liblist%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 8
# datapath registers that no reset sets take any value that the reset leaves open
unset_registers: chosen_after_reset
hints: ['$stages']
budget_wall_s: ${EQUIV_BUDGET_S:-1200}
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
EOJ

cd "$work"
eqcheck --config job.yaml
