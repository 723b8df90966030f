#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:?netlist or odb}
chains=${2:?chain description}
work=${3:-$root/build/dft/scan_shift}

for input in "$netlist" "$chains"; do
    if [ ! -s "$input" ]; then
        echo "scan_shift: missing or empty $input" >&2
        exit 1
    fi
done
for tool in poppy python3; do
    command -v $tool >/dev/null || { echo "scan_shift: $tool not found" >&2; exit 1; }
done
mkdir -p "$work"
chains=$(realpath "$chains")

# Netlist from the layout database
if [[ $netlist == *.odb ]]; then
    command -v laypnr >/dev/null || { echo "scan_shift: laypnr not found" >&2; exit 1; }
    printf 'read_db %s\nwrite_verilog %s\n' "$(realpath "$netlist")" "$work/netlist.v" > "$work/write_netlist.tcl"
    timeout 600 laypnr -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
    netlist=$work/netlist.v
fi

python3 "$root/tests/scan/cell_models.py" --output "$work/cells.v"

# Four-state run from X, cells without timing
status=0
timeout 1800 poppy sim -nospecify --threads 4 --build-threads 4 --top scan_shift_tb \
    "$work/cells.v" "$root/tb/models/fakeram7_64x256.sv" "$netlist" "$root/tests/scan/scan_shift_tb.sv" \
    +chains="$chains" > "$work/scan_shift.log" 2>&1 || status=$?

grep -E "^(SCAN|ERROR)|error" "$work/scan_shift.log" | head -40
if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" "$work/scan_shift.log"; then
    echo "scan_shift: FAIL (exit $status), see $work/scan_shift.log" >&2
    exit 1
fi
echo "scan_shift: pass"
