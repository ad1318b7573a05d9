#!/usr/bin/env bash
# ===========================================================================
#  start.sh                 the start of a tile: database, netlist, SPEFs
# ===========================================================================
set -euo pipefail

variant=${1:?usage: start.sh small|full}
root=$(cd "$(dirname "$0")/.." && pwd)
case $variant in
    small) design=compute_tile_small ;;
    full)  design=compute_tile ;;
    *)     echo "start.sh: unknown variant $variant" >&2; exit 2 ;;
esac

base=$root/build/compute_tile/$variant/results/asap7/$design/base
out=$root/build/compute_tile/$variant/start
[ -f "$base/6_final.odb" ] || { echo "start.sh: $base/6_final.odb missing" >&2; exit 1; }

want=$(cat "$base/6_final.odb" "$root/scripts/start.tcl" "$root/scripts/start.sh" \
    "$root/eco/hierarchy.tcl" "$root/eco/netlist.tcl" | sha256sum | cut -d' ' -f1)
if [ -f "$out/inputs.sha256" ] && [ "$(cat "$out/inputs.sha256")" = "$want" ]; then
    echo "start.sh: $variant start is up to date"
    exit 0
fi

rm -rf "$out"
mkdir -p "$out"
cp "$base/6_final.odb" "$out/start.odb"
cp "$base/6_final.sdc" "$out/flow.sdc"
START_DB=$out/start.odb START_DIR=$out RCX_RULES=$FLOW_HOME/platforms/asap7/rcx_patterns.rules \
    openroad -no_init -no_splash -exit "$root/scripts/start.tcl" > "$out/start.log" 2>&1 \
    || { tail -20 "$out/start.log"; echo "start.sh: openroad failed" >&2; exit 1; }
for file in start.v SS.spef TT.spef FF.spef; do
    [ -s "$out/$file" ] || { echo "start.sh: $out/$file not written" >&2; exit 1; }
done
echo "$want" > "$out/inputs.sha256"
echo "start.sh: $variant start written to $out"
