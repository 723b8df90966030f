#!/bin/bash
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: apply_fault.sh PATCH TARGET" >&2
    exit 2
fi
fault=$1
target=$2
[ -s "$fault" ] || { echo "apply_fault: no patch $fault" >&2; exit 1; }
[ -d "$target" ] || { echo "apply_fault: no folder $target" >&2; exit 1; }
grep -q "^+++ " "$fault" || { echo "apply_fault: $fault changes no file" >&2; exit 1; }

# A patch may name rtl/ and tb/ or an ECO's copy of them (build/eco/src, build/eco2/src).
sed -E -e 's#^((---|\+\+\+) [ab]/)build/eco2?/src/#\1#' \
    -e 's#^(diff --git a/)build/eco2?/src/([^ ]+) b/build/eco2?/src/#\1\2 b/#' "$fault" |
    patch -d "$target" -p1 --forward --no-backup-if-mismatch
