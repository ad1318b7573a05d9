#!/usr/bin/env bash
# ===========================================================================
#  eco.sh                   the tool end to end on a tile, then measured
# ===========================================================================
set -euo pipefail

variant=${1:?usage: eco.sh small|full}
root=$(cd "$(dirname "$0")/.." && pwd)
tile=$root/build/compute_tile/$variant
start=$tile/start
work=$tile/eco
config=$root/designs/compute_tile/eco_$variant.tcl

[ -f "$start/inputs.sha256" ] || { echo "eco.sh: no start in $start (make start VARIANT=$variant)" >&2; exit 1; }
[ -f "$config" ] || { echo "eco.sh: $config missing" >&2; exit 1; }

# ---------------------------------------------------------------------------
#  Input stamp
# ---------------------------------------------------------------------------
want=$(cat "$start/inputs.sha256" "$config" "$root"/eco/*.tcl "$root/scripts/eco.sh" \
           "$root/scripts/start.tcl" "$root/designs/compute_tile/constraints/tile.sdc" \
           "$root/designs/compute_tile/flow/dont_use.txt" | sha256sum | cut -d' ' -f1)
if [ -f "$work/inputs.sha256" ] && [ "$(cat "$work/inputs.sha256")" = "$want" ]; then
    echo "eco.sh: $variant tool run is up to date"
    exit 0
fi

# A tool run of the same inputs is kept when only its measurement failed.
if [ -f "$work/out/tool.sha256" ] && [ "$(cat "$work/out/tool.sha256")" = "$want" ]; then
    echo "eco.sh: $variant tool result is up to date, measuring it"
else
rm -rf "$work"
mkdir -p "$work"

# ---------------------------------------------------------------------------
#  Tool
# ---------------------------------------------------------------------------
cat > "$work/run.tcl" <<TCL
source $root/eco/dingwall_eco.tcl
if {[catch {eco_run -config $config -dir $work/out} message]} {
    puts "eco.sh: tool failed: \$message"
    puts \$::errorInfo
    catch eco_close
    exit 1
}
TCL
/usr/bin/time -v openroad -no_init -no_splash -exit "$work/run.tcl" > "$work/eco.log" 2>&1 \
    || { grep -v '^\[WARNING' "$work/eco.log" | tail -30; echo "eco.sh: tool run failed, see $work/eco.log" >&2; exit 1; }
for file in changes.tcl eco.odb eco.v report.txt report.json; do
    [ -s "$work/out/$file" ] || { echo "eco.sh: $work/out/$file not written" >&2; exit 1; }
done
echo "$want" > "$work/out/tool.sha256"
fi

# ---------------------------------------------------------------------------
#  Fresh extraction and measurement
# ---------------------------------------------------------------------------
# The result is judged from its own database, extracted afresh in a
# process of its own, not from the tool's last extraction.
mkdir -p "$work/final"
START_HIERARCHY=check START_DB=$work/out/eco.odb START_DIR=$work/final RCX_RULES=$FLOW_HOME/platforms/asap7/rcx_patterns.rules \
    openroad -no_init -no_splash -exit "$root/scripts/start.tcl" > "$work/final/extract.log" 2>&1 \
    || { tail -20 "$work/final/extract.log"; echo "eco.sh: extraction of the result failed" >&2; exit 1; }
MEASURE_DB=$work/out/eco.odb MEASURE_SPEF_DIR=$work/final \
    "$root/scripts/measure.sh" "$variant" eco "$work/final" "$work/measure"

echo "$want" > "$work/inputs.sha256"
echo "eco.sh: $variant tool run written to $work"
