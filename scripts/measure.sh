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

config=${MEASURE_CONFIG:-$root/designs/compute_tile/eco_$variant.tcl}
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
[ -f "$config" ] || missing+=("$config")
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
rm -f "$out"/*_electrical.tsv "$out"/*_clock_nets.txt "$out"/*_dont_touch.tsv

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
    MEASURE_CONFIG=$config \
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
#  Dont-touch violators
# ---------------------------------------------------------------------------
# A net of any mode's clock network is dont-touch in every scene, as in the
# tool. Each scene's violators are joined with the clock nets of all modes,
# and those with a reason go to MODE_CORNER_dont_touch.tsv. A scene whose
# lists are missing gets no file, so that the freeze check fails on it.
clock_lists=()
for scene in "${scenes[@]}"; do
    set -- $scene
    clock_lists+=("mode=$1" "$out/${1}_${2}_clock_nets.txt")
done

dont_touch_list() {
    local mode=$1 corner=$2 file
    for file in "$out/${mode}_${corner}_electrical.tsv" "${clock_lists[@]}"; do
        case $file in
            mode=*) ;;
            *) [ -f "$file" ] || return 1 ;;
        esac
    done
    awk -F '\t' -v OFS='\t' -v table="$out/${mode}_${corner}_electrical.tsv" '
        FILENAME != table && FILENAME != "" {
            if (index(" " clock[$1] " ", " " mode " ") == 0)
                clock[$1] = clock[$1] (clock[$1] == "" ? "" : " ") mode
            next
        }
        FNR == 1 {
            if ($0 != "kind\tpin\tnet\tvalue\tlimit\treason") exit 2
            print "pin", "net", "kind", "value", "limit", "reason"
            seen = 1
            next
        }
        NF != 6 { exit 2 }
        {
            reason = $6 == "-" ? "" : $6
            if ($3 in clock)
                reason = "clock net (" clock[$3] ")" (reason == "" ? "" : ", " reason)
            if (reason != "")
                print $2, $3, $1, $4, $5, reason
        }
        END { if (!seen) exit 2 }' "${clock_lists[@]}" "$out/${mode}_${corner}_electrical.tsv"
}

# ---------------------------------------------------------------------------
#  Table
# ---------------------------------------------------------------------------
keys="wns tns setup_count hold_wns hold_tns hold_count slew_count cap_count fanout_count area nets_checked"
header="label variant mode corner status wns_ps tns_ps setup_count hold_wns_ps hold_tns_ps hold_count slew_count cap_count fanout_count area_um2 nets_checked dont_touch_count"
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
    list=$out/${1}_$2_dont_touch.tsv
    rm -f "$list"
    if [ "${status:-fail}" = ok ] && dont_touch_list "$1" "$2" >"$list.part"; then
        mv "$list.part" "$list"
        row+=("$(($(wc -l <"$list") - 1))")
    else
        rm -f "$list.part"
        row+=(-)
        status=fail
        echo "measure.sh: $1/$2 has no dont-touch list" >&2
    fi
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
