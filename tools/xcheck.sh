#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-$root/rtl}
work=${2:-$root/build/dft/xcheck}
# Core period in ps. An empty one fails, because the caller could not read it.
period=${3-909}

if [[ ! $period =~ ^[0-9]+$ ]]; then
    echo "xcheck: core period '$period' is not a whole number of ps" >&2
    exit 1
fi

command -v poppy >/dev/null || { echo "xcheck: poppy not found" >&2; exit 1; }
mkdir -p "$work"
work=$(realpath "$work")
options=()

# RTL folder, netlist or layout database
if [ -d "$design" ]; then
    if [ ! -f "$design/dce.sv" ]; then
        echo "xcheck: no dce.sv in $design" >&2
        exit 1
    fi
    sources=("$design"/*.sv "$root"/tb/models/*.sv)
else
    if [ ! -s "$design" ]; then
        echo "xcheck: missing or empty $design" >&2
        exit 1
    fi
    if [[ $design == *.odb ]]; then
        command -v laypnr >/dev/null || { echo "xcheck: laypnr not found" >&2; exit 1; }
        printf 'read_db %s\nwrite_verilog %s\n' "$(realpath "$design")" "$work/netlist.v" > "$work/write_netlist.tcl"
        timeout 600 laypnr -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
            || { echo "xcheck: no netlist from $design, see $work/write_netlist.log" >&2; exit 1; }
        design=$work/netlist.v
    fi
    python3 "$root/tests/scan/cell_models.py" --output "$work/cells.v"
    sources=("$work/cells.v" "$root/tb/models/fakeram7_64x256.sv" "$design")
    options=(-nospecify)
fi

# Four-state run, registers start unknown
status=0
timeout 900 poppy sim "${options[@]}" --threads 4 --build-threads 4 --seed 1 --top dce_xcheck_tb -G CORE_PERIOD=$period \
    "${sources[@]}" "$root/tests/xcheck/dce_xcheck_tb.sv" \
    > "$work/xcheck.log" 2>&1 || status=$?

grep -E "^(XCHECK|ERROR)|error" "$work/xcheck.log" | head -20
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" "$work/xcheck.log"; then
    echo "xcheck: FAIL (exit $status), see $work/xcheck.log" >&2
    exit 1
fi
echo "xcheck: pass"
