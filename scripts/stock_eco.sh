#!/usr/bin/env bash
# ===========================================================================
#  stock_eco.sh             stock post-route repair of a tile start
# ===========================================================================
set -euo pipefail

usage() {
    echo "usage: stock_eco.sh small|full [baseline|noise]" >&2
    exit 2
}

variant=${1:-}
kind=${2:-baseline}
root=$(cd "$(dirname "$0")/.." && pwd)
case $variant in
    small|full) ;;
    *) usage ;;
esac
case $kind in
    baseline) repair=1 ;;
    noise)    repair=0 ;;
    *)        usage ;;
esac

for tool in openroad sha256sum timeout; do
    command -v $tool >/dev/null || { echo "stock_eco.sh: $tool not found" >&2; exit 2; }
done
[ -n "${FLOW_HOME:-}" ] || { echo "stock_eco.sh: FLOW_HOME is not set" >&2; exit 2; }

# ---------------------------------------------------------------------------
#  Inputs
# ---------------------------------------------------------------------------
start=${STOCK_START:-$root/build/compute_tile/$variant/start}
out=${STOCK_WORK:-$root/build/compute_tile/$variant}/$kind
tile=$root/designs/compute_tile
sdc=${STOCK_SDC:-$tile/constraints/tile.sdc}
platform=$FLOW_HOME/platforms/asap7
kit=$platform/lib/NLDM

# Liberty as the platform lists it for RVT, LVT and SLVT, with the SRAM
kit_liberty() {
    local corner=$1 vt
    for vt in RVT LVT SLVT; do
        echo "$kit/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz"
        echo "$kit/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz"
        echo "$kit/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz"
        echo "$kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
        echo "$kit/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz"
    done
    echo "$kit/fakeram7_256x32.lib"
}
slow_liberty=$(kit_liberty SS | tr '\n' ' ')
fast_liberty=$(kit_liberty FF | tr '\n' ' ')

fill_cells=""
for vt in R L SL; do
    for cell in FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
        fill_cells+="${cell}_ASAP7_75t_$vt "
    done
done

project_files=(
    "$sdc"
    "$tile/flow/config.mk"
    "$tile/flow/dont_use.txt"
    "$tile/flow/rc.tcl"
    "$root/eco/parasitics.tcl"
    "$root/eco/extract.tcl"
    "$root/scripts/stock_eco.tcl"
    "$root/scripts/stock_eco.sh"
)
start_files=("$start/start.odb" "$start/SS.spef" "$start/FF.spef")
kit_files=($slow_liberty $fast_liberty "$platform/rcx_patterns.rules" "$platform/setRC.tcl")

missing=()
for file in "${project_files[@]}" "${start_files[@]}" "${kit_files[@]}"; do
    [ -s "$file" ] || missing+=("$file")
done
if [ ${#missing[@]} -gt 0 ]; then
    printf 'stock_eco.sh: missing %s\n' "${missing[@]}" >&2
    exit 1
fi

# The same margins as the flow's own repair steps
margin() {
    local value
    value=$(awk -v key="$1" '$1 == "export" && $2 == key && $3 == "=" { print $4 }' "$tile/flow/config.mk")
    [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || { echo "stock_eco.sh: no numeric $1 in config.mk" >&2; exit 1; }
    echo "$value"
}
hold_margin=$(margin HOLD_SLACK_MARGIN)
setup_margin=$(margin SETUP_SLACK_MARGIN)
dont_use=$(grep -v '^#' "$tile/flow/dont_use.txt" | tr '\n' ' ')
[ -n "${dont_use// }" ] || { echo "stock_eco.sh: the dont-use list is empty" >&2; exit 1; }

# ---------------------------------------------------------------------------
#  Input stamp
# ---------------------------------------------------------------------------
stamp() {
    {
        echo "$variant $kind"
        openroad -version 2>/dev/null | head -1
        sha256sum "${start_files[@]}" "${project_files[@]}" "${kit_files[@]}" | cut -d' ' -f1
    } | sha256sum | cut -d' ' -f1
}

want=$(stamp)
if [ -f "$out/inputs.sha256" ] && [ "$(cat "$out/inputs.sha256")" = "$want" ]; then
    echo "stock_eco.sh: $variant $kind is up to date"
    exit 0
fi
start_sums=$(sha256sum "$start"/*)

rm -rf "$out"
mkdir -p "$out"

# ---------------------------------------------------------------------------
#  Repair, route and extraction
# ---------------------------------------------------------------------------
log=$out/$kind.log
echo "stock_eco.sh: $variant $kind running, log in $log"
status=0
STOCK_OUT=$out \
STOCK_NAME=$kind \
STOCK_REPAIR=$repair \
STOCK_THREADS=${STOCK_THREADS:-4} \
STOCK_DB=$start/start.odb \
STOCK_SLOW_SPEF=$start/SS.spef \
STOCK_FAST_SPEF=$start/FF.spef \
STOCK_SLOW_LIBERTY=$slow_liberty \
STOCK_FAST_LIBERTY=$fast_liberty \
STOCK_SDC=$sdc \
STOCK_RC=$tile/flow/rc.tcl \
PLATFORM_DIR=$platform \
STOCK_DONT_USE=$dont_use \
STOCK_HOLD_MARGIN=$hold_margin \
STOCK_SETUP_MARGIN=$setup_margin \
STOCK_FILL_CELLS=$fill_cells \
STOCK_RCX_RULES=$platform/rcx_patterns.rules \
    timeout "${STOCK_TIMEOUT:-14400}" \
    openroad -no_init -no_splash -exit "$root/scripts/stock_eco.tcl" >"$log" 2>&1 || status=$?

if [ "$(sha256sum "$start"/*)" != "$start_sums" ]; then
    echo "stock_eco.sh: the start in $start changed during the run" >&2
    exit 1
fi
if [ $status -ne 0 ]; then
    grep -E '^(\[ERROR|Error)' "$log" | head -5 >&2 || true
    tail -5 "$log" >&2
    echo "stock_eco.sh: openroad failed (status $status)" >&2
    exit 1
fi
# A constraint on an object that is not found is skipped with a warning.
failures='^\[ERROR|^\[WARNING STA-[0-9]+\] .* not found\.$'
if grep -qE "$failures" "$log"; then
    grep -E "$failures" "$log" | head -5 >&2
    echo "stock_eco.sh: openroad reported errors" >&2
    exit 1
fi
for file in $kind.odb $kind.def $kind.v SS.spef TT.spef FF.spef $kind.record; do
    [ -s "$out/$file" ] || { echo "stock_eco.sh: $out/$file not written" >&2; exit 1; }
done
grep -q '^step *extract ' "$out/$kind.record" || { echo "stock_eco.sh: $kind.record is incomplete" >&2; exit 1; }

# ---------------------------------------------------------------------------
#  Record
# ---------------------------------------------------------------------------
grep -E '^\[(INFO|WARNING) RSZ-' "$log" \
    | sort | uniq -c | sed 's/^/rsz     /' >>"$out/$kind.record" || true
cat "$out/$kind.record"
echo "$want" >"$out/inputs.sha256"
echo "stock_eco.sh: $variant $kind written to $out"
