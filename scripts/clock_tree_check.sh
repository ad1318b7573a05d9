#!/usr/bin/env bash
# ===========================================================================
#  clock_tree_check.sh      clock tree of a result against its start
# ===========================================================================
set -uo pipefail

[ $# -eq 3 ] || { echo "usage: clock_tree_check.sh START.odb RESULT.odb OUT_DIR" >&2; exit 2; }
start=$1
result=$2
out=$3
root=$(cd "$(dirname "$0")/.." && pwd)
ports=${TREE_PORTS:-"clk_array clk_bus clk_cfg"}
command -v openroad >/dev/null || { echo "clock_tree_check.sh: openroad not found" >&2; exit 2; }
mkdir -p "$out"

for side in start result; do
    db=$start
    [ $side = result ] && db=$result
    TREE_DB=$db TREE_PORTS=$ports TREE_OUT=$out/$side.txt \
        openroad -no_init -no_splash -exit "$root/scripts/clock_tree.tcl" > "$out/$side.log" 2>&1 \
        || { tail -5 "$out/$side.log"; echo "clock_tree_check.sh: tracing $db failed" >&2; exit 2; }
    [ -s "$out/$side.txt" ] || { echo "clock_tree_check.sh: no tree written for $db" >&2; exit 2; }
done

if diff "$out/start.txt" "$out/result.txt" > "$out/diff.txt"; then
    echo "clock_tree_check.sh: clock tree unchanged ($(grep -c '^inst' "$out/start.txt") cells, $(grep -c '^net' "$out/start.txt") nets)"
    exit 0
fi
echo "clock_tree_check.sh: clock tree changed, $(grep -c '^[<>]' "$out/diff.txt") lines differ:"
head -20 "$out/diff.txt"
exit 1
