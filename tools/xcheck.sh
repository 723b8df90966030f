#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
work=${2:-$root/build/dft/xcheck}

command -v poppy >/dev/null || { echo "xcheck: poppy not found" >&2; exit 1; }
sources=("$rtl"/*.sv)
if [ ! -f "$rtl/dce.sv" ]; then
    echo "xcheck: no dce.sv in $rtl" >&2
    exit 1
fi
mkdir -p "$work"

# Four-state run, registers start unknown
status=0
timeout 900 poppy sim --threads 4 --build-threads 4 --seed 1 --top dce_xcheck_tb \
    "${sources[@]}" "$root"/tb/models/*.sv "$root/tests/xcheck/dce_xcheck_tb.sv" \
    > "$work/xcheck.log" 2>&1 || status=$?

grep -E "^(XCHECK|ERROR)|error" "$work/xcheck.log" | head -20
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" "$work/xcheck.log"; then
    echo "xcheck: FAIL (exit $status), see $work/xcheck.log" >&2
    exit 1
fi
echo "xcheck: pass"
