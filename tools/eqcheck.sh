#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:?netlist (.v) or layout database (.odb)}
stages=${2:?stages folder of the synthesis run}
work=${3:-$root/build/checks-eq}
lanes=${COMBINE_LANES:-8}
budget=${EQCHECK_BUDGET_S:-2400}
threads=${EQCHECK_THREADS:-4}
design=${DESIGN_JSON:-$root/design.json}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

for tool in gatesyn eqcheck python3; do
    command -v $tool >/dev/null || { echo "eqcheck: $tool not found" >&2; exit 1; }
done
for input in "$netlist" "$stages/hints.lec" "$design"; do
    [ -s "$input" ] || { echo "eqcheck: missing or empty $input" >&2; exit 1; }
done
netlist=$(realpath "$netlist")
stages=$(realpath "$stages")

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cd "$work"

# Netlist from the layout database
if [[ $netlist == *.odb ]]; then
    command -v laypnr >/dev/null || { echo "eqcheck: laypnr not found" >&2; exit 1; }
    printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$work/layout.v" > "$work/write_netlist.tcl"
    timeout 600 laypnr -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || { echo "eqcheck: no netlist from $netlist, see $work/write_netlist.log" >&2; exit 1; }
    netlist=$work/layout.v
fi

# Same libraries as synthesis
libraries=()
for vt in LVT SLVT; do
    libraries+=("$platform"/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*)
done
libraries+=("$platform/lib/NLDM/fakeram7_64x256.lib")
for library in "${libraries[@]}"; do
    [ -f "$library" ] || { echo "eqcheck: missing library $library" >&2; exit 1; }
done
library_args=()
for library in "${libraries[@]}"; do
    library_args+=(--lib "$library")
done

# Reference without the scan outputs
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
(cd "$root" && timeout 900 gatesyn ref --top dce -G COMBINE_LANES=$lanes "${library_args[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}") > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; echo "eqcheck: no reference, see $work/ref.log" >&2; exit 1; }

# Netlist copy without the scan outputs and the cells that have no logic
python3 - "$netlist" "$work/in/netlist.v" <<'EOF'
import re, sys

text = open(sys.argv[1]).read()
module = re.search(r"\bmodule\s+dce\s*\((.*?)\);", text, re.S)
if not module:
    sys.exit("eqcheck: no module dce in the netlist")
ports = [name.strip() for name in module.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("eqcheck: the netlist has no port scan_out")
header = "module dce (" + ",\n    ".join(name for name in ports if name != "scan_out") + ");"
text = text[:module.start()] + header + text[module.end():]
text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, flags=re.M)
if count != 1:
    sys.exit("eqcheck: no single declaration of scan_out")
text, physical = re.subn(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)
open(sys.argv[2], "w").write(text)
print(f"eqcheck: scan_out taken off the netlist, {physical} cells without pins dropped")
EOF

# Job
quote() { printf "'%s'" "$1"; }
{
    echo "input_paths:"
    if [ -f "$work/in/ref.v.boxes" ]; then
        echo "  - ['in/ref.v', 'in/ref.v.boxes']"
        echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    else
        echo "  - ['in/ref.v']"
        echo "  - ['in/netlist.v']"
    fi
    echo "verilog_design1_top: 'dce'"
    echo "verilog_design2_top: 'dce'"
    echo "liberty_files: [$(for library in "${libraries[@]}"; do quote "$library"; echo -n ", "; done | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'pclk']"
    echo "constants: {scan_en: 0}"
    echo "control_rule: off"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > job.yaml
cp -r "$stages" "$work/in/stages"

# Proof
status=0
timeout $((budget + 600)) eqcheck --config job.yaml > "$work/eqcheck.out" 2>&1 || status=$?
tail -5 "$work/eqcheck.out"
if [ $status -ne 0 ]; then
    echo "eqcheck: FAIL (exit $status), see $work/eqcheck.out" >&2
    exit 1
fi
echo "eqcheck: pass"
