#!/usr/bin/env bash
# ===========================================================================
#  measure.sh               every scene of the compute tile in sta
# ===========================================================================
set -uo pipefail

usage() {
    echo "usage: measure.sh [-j JOBS] [-p] small|full LABEL INPUT_DIR OUT_DIR" >&2
    echo "  -j JOBS  scenes run at once (default 6)" >&2
    echo "  -p       plain read_spef, which must fail the parasitic check" >&2
    exit 2
}

jobs=6
plain=0
while getopts "j:p" option; do
    case $option in
        j) jobs=$OPTARG ;;
        p) plain=1 ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
[ $# -eq 4 ] || usage
variant=$1
label=$2
input=$3
out=$4

root=$(cd "$(dirname "$0")/.." && pwd)
command -v sta >/dev/null || { echo "measure.sh: sta not found" >&2; exit 2; }
[ -n "${FLOW_HOME:-}" ] || { echo "measure.sh: FLOW_HOME is not set" >&2; exit 2; }

# ---------------------------------------------------------------------------
#  Block
# ---------------------------------------------------------------------------
case $variant in
    small) top=${MEASURE_TOP:-compute_tile_small} ;;
    full)  top=${MEASURE_TOP:-compute_tile} ;;
    *)     echo "measure.sh: unknown variant $variant" >&2; exit 2 ;;
esac

modes=${MEASURE_MODES:-"func div"}
corners=${MEASURE_CORNERS:-"SS TT FF"}
sdc=${MEASURE_SDC:-$root/designs/compute_tile/constraints/tile.sdc}
# Port budgets and propagated clocks follow the built tree.
mode_vars() { echo "TILE_MODE $1 clock_tree_built 1"; }

# The routed netlist is the flow's 6_final.v, or the tool's eco.v, and
# the SPEF files are named after their corners.
netlist=${MEASURE_NETLIST:-}
if [ -z "$netlist" ]; then
    for candidate in "$input/6_final.v" "$input/eco.v"; do
        [ -f "$candidate" ] && { netlist=$candidate; break; }
    done
fi
spef_dir=${MEASURE_SPEF_DIR:-$input/spef}

# ---------------------------------------------------------------------------
#  Liberty
# ---------------------------------------------------------------------------
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
macro_liberty=$kit/fakeram7_256x32.lib

kit_liberty() {
    local corner=$1 vt
    for vt in RVT LVT SLVT; do
        echo "$kit/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz"
        echo "$kit/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz"
        echo "$kit/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz"
        echo "$kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
        echo "$kit/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz"
    done
}

# ---------------------------------------------------------------------------
#  Inputs
# ---------------------------------------------------------------------------
missing=()
if [ -n "${MEASURE_DB:-}" ]; then
    [ -f "$MEASURE_DB" ] || missing+=("$MEASURE_DB")
else
    [ -n "$netlist" ] && [ -f "$netlist" ] || missing+=("netlist ${netlist:-$input/6_final.v}")
fi
[ -f "$sdc" ] || missing+=("$sdc")
[ -f "$macro_liberty" ] || missing+=("$macro_liberty")
for corner in $corners; do
    [ -f "$spef_dir/$corner.spef" ] || missing+=("$spef_dir/$corner.spef")
    for file in $(kit_liberty "$corner"); do
        [ -f "$file" ] || missing+=("$file")
    done
done
if [ ${#missing[@]} -gt 0 ]; then
    printf 'measure.sh: missing %s\n' "${missing[@]}" >&2
    exit 1
fi
mkdir -p "$out" || exit 1

# ---------------------------------------------------------------------------
#  Scenes
# ---------------------------------------------------------------------------
# One fresh sta a scene, so that no corner's clock latencies reach another.
run_scene() {
    local mode=$1 corner=$2
    MEASURE_MODE=$mode \
    MEASURE_CORNER=$corner \
    MEASURE_TOP=$top \
    MEASURE_NETLIST=$netlist \
    MEASURE_LIBERTY="$(kit_liberty "$corner" | tr '\n' ' ')" \
    MEASURE_MACRO_LIBERTY=$macro_liberty \
    MEASURE_SDC=$sdc \
    MEASURE_VARS="$(mode_vars "$mode")" \
    MEASURE_SPEF=$spef_dir/$corner.spef \
    MEASURE_PLAIN_READ=$plain \
    MEASURE_DB=${MEASURE_DB:-} \
    MEASURE_WORK=$out \
    timeout "${MEASURE_TIMEOUT:-3600}" \
        $timer -no_init -no_splash -exit "$root/scripts/measure.tcl" \
        >"$out/${mode}_$corner.log" 2>&1
    echo $? >"$out/${mode}_$corner.rc"
}

# With MEASURE_DB the database is read in openroad; otherwise the netlist
# in sta.
timer=sta
[ -n "${MEASURE_DB:-}" ] && timer=openroad
scenes=()
for mode in $modes; do
    for corner in $corners; do
        scenes+=("$mode $corner")
    done
done

running=0
for scene in "${scenes[@]}"; do
    if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
    run_scene $scene &
    running=$((running + 1))
done
wait

# ---------------------------------------------------------------------------
#  Table
# ---------------------------------------------------------------------------
keys="wns tns setup_count hold_wns hold_tns hold_count slew_count cap_count fanout_count area nets_checked"
header="label variant mode corner status wns_ps tns_ps setup_count hold_wns_ps hold_tns_ps hold_count slew_count cap_count fanout_count area_um2 nets_checked"
tsv=$out/measure.tsv
echo "$header" | tr ' ' '\t' >"$tsv"

failed=0
for scene in "${scenes[@]}"; do
    set -- $scene
    log=$out/${1}_$2.log
    status=$(awk '$1 == "MEASURE" && $2 == "status" { print $3 }' "$log")
    [ "$(cat "$out/${1}_$2.rc" 2>/dev/null)" = 0 ] || status=fail
    row=("$label" "$variant" "$1" "$2" "${status:-fail}")
    for key in $keys; do
        value=$(awk -v key="$key" '$1 == "MEASURE" && $2 == key { print $3 }' "$log")
        if ! [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
            value=-
            status=fail
        fi
        row+=("$value")
    done
    row[4]=${status:-fail}
    if [ "${row[4]}" != ok ]; then
        failed=$((failed + 1))
        echo "measure.sh: $1/$2 failed, see $log" >&2
        grep -E '^(measure\.tcl|short|unannotated|unmatched|Error)' "$log" | head -5 >&2
    fi
    (IFS=$'\t'; echo "${row[*]}") >>"$tsv"
done

column -t -s $'\t' "$tsv" >"$out/measure.txt"
cat "$out/measure.txt"
if [ $failed -gt 0 ]; then
    echo "measure.sh: $failed of ${#scenes[@]} scenes failed" >&2
    exit 1
fi
