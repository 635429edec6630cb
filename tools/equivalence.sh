#!/bin/bash
# tools/equivalence.sh NETLIST FOLDER STAGES: proves a layout netlist equal to the RTL with eqcheck
set -euo pipefail
netlist=$(readlink -f "$1")
mkdir -p "$2/in"
work=$(readlink -f "$2")
rm -rf "$work/in/stages"
cp -r "$(readlink -f "$3")" "$work/in/stages"
libs=()
for lib in $SLOW_LIB_FILES; do
  libs+=(--lib "$lib")
done

# the RTL as reference, without the scan outputs that layout drives
gatesyn ref --top "$DESIGN_NAME" "${libs[@]}" -G "LANES=$LANES" --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" $RTL_FILES

# a copy of the netlist whose scan outputs are inner wires
python3 - "$netlist" "$work/in/net.v" "$DESIGN_NAME" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = re.search(r"\bmodule\s+%s\s*\(" % re.escape(sys.argv[3]), text).start()
end = text.index("endmodule", start)
top = text[start:end]
header_end = top.index(";")
header = re.sub(r",\s*scan_out\b", "", top[:header_end])
body = re.sub(r"\boutput\s+(\[7:0\]\s+)scan_out\s*;", r"wire \1scan_out;", top[header_end:], count=1)
open(sys.argv[2], "w").write(text[:start] + header + body + text[end:])
PY

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [$(printf "'%s', " $SLOW_LIB_FILES | sed 's/, $//')]
golden_x: free
coarse_cells: true
clock: [clk_core, hclk]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
registers: paired
box_controls: ['RM_IHPSG13_1P_512x64_c2_bm_bist/A_CLK', 'RM_IHPSG13_1P_256x64_c2_bm_bist/A_CLK', 'RM_IHPSG13_1P_512x64_c2_bm_bist/A_BIST_CLK', 'RM_IHPSG13_1P_256x64_c2_bm_bist/A_BIST_CLK']
threads: $EQUIV_THREADS
hints: ['in/stages']
budget_wall_s: 600
report_json: report.json
log_file: eqcheck.log
YAML
cd "$work"
eqcheck --config job.yaml
