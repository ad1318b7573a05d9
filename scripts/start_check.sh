#!/usr/bin/env bash
# ===========================================================================
#  start_check.sh           work for every repair pass in a start
# ===========================================================================
set -uo pipefail

usage() {
    echo "usage: start_check.sh small|full START_DIR OUT_DIR" >&2
    exit 2
}
[ $# -eq 3 ] || usage
variant=$1
start=$2
out=$3

root=$(cd "$(dirname "$0")/.." && pwd)
config=$root/designs/compute_tile/eco_$variant.tcl
sdc=$root/designs/compute_tile/constraints/tile.sdc
command -v openroad >/dev/null || { echo "start_check.sh: openroad not found" >&2; exit 2; }
[ -n "${FLOW_HOME:-}" ] || { echo "start_check.sh: FLOW_HOME is not set" >&2; exit 2; }
for file in "$config" "$sdc" "$start/start.odb" "$start/SS.spef" "$start/TT.spef" "$start/FF.spef"; do
    [ -f "$file" ] || { echo "start_check.sh: $file missing" >&2; exit 1; }
done
mkdir -p "$out" || exit 1

kit=$FLOW_HOME/platforms/asap7/lib/NLDM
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

# ---------------------------------------------------------------------------
#  Scenes
# ---------------------------------------------------------------------------
scenes=()
for mode in func div; do
    for corner in SS TT FF; do
        scenes+=("$mode/$corner")
        CHECK_MODE=$mode \
        CHECK_CORNER=$corner \
        CHECK_CONFIG=$config \
        CHECK_DB=$start/start.odb \
        CHECK_SPEF=$start/$corner.spef \
        CHECK_LIBERTY="$(kit_liberty "$corner" | tr '\n' ' ')" \
        CHECK_SDC=$sdc \
        CHECK_VARS="TILE_MODE $mode clock_tree_built 1" \
        CHECK_WORK=$out \
            timeout 1800 openroad -no_init -no_splash -exit "$root/scripts/start_check.tcl" \
            >"$out/${mode}_$corner.log" 2>&1 &
    done
done
wait

# ---------------------------------------------------------------------------
#  Table
# ---------------------------------------------------------------------------
# A scene that did not end its list fails the check, so a scene that
# could not be read never passes as one without violations.
table=$out/violations.tsv
printf 'scene\tkind\tobject\tnet\tslack_ps\tclass\n' >"$table"
failed=0
for scene in "${scenes[@]}"; do
    log=$out/${scene/\//_}.log
    if ! grep -qx 'CHECK done' "$log"; then
        echo "start_check.sh: $scene did not finish, see $log" >&2
        failed=1
        continue
    fi
    awk -v scene="$scene" '
        $1 == "SETUP" { print scene "\tsetup\t" $2 "\t-\t" $3 "\t-" }
        $1 == "HOLD"  { print scene "\thold\t"  $2 "\t-\t" $3 "\t" $4 }
        $1 == "SLEW"  { print scene "\tslew\t"  $2 "\t" $3 "\t" $4 "\t" $5 }' "$log" >>"$table"
done
[ $failed -eq 0 ] || exit 1

# Clock nets of every mode are dont-touch in every scene.
cat "$out"/*.log | awk '$1 == "CLOCK" { print $2 }' | sort -u >"$out/clock_nets.txt"
awk -F'\t' 'NR == FNR { clock[$1] = 1; next }
            FNR > 1 && $2 == "slew" && ($4 in clock) { $6 = ($6 == "-" ? "clock" : $6 ",clock") }
            { print }' OFS='\t' "$out/clock_nets.txt" "$table" >"$table.new" && mv "$table.new" "$table"

# ---------------------------------------------------------------------------
#  Work for every pass
# ---------------------------------------------------------------------------
count() { awk -F'\t' "NR > 1 && ($1)" "$table" | wc -l; }
setup=$(count '$1 == "func/SS" && $2 == "setup"')
hold=$(count '$1 ~ /\/FF$/ && $2 == "hold" && $6 == "macro"')
editable=$(count '$1 ~ /\/SS$/ && $2 == "slew" && $6 == "-"')
kept=$(count '$2 == "slew" && $6 != "-"')

status=0
report() {
    printf '%-4s %-44s %s\n' "$1" "$2" "$3"
    [ "$1" = PASS ] || status=1
}
[ "$setup" -gt 0 ] && verdict=PASS || verdict=FAIL
report $verdict "setup violations at func SS" "$setup endpoints"
# A miss that tests/known_misses.txt lists is reported as MISS with its
# reason and does not fail the check. A pass that it lists fails, so that
# the stale row is removed.
listed() {
    awk -F'\t' -v name="start_check/$variant/$1" '$1 == name { print $2; found = 1 } END { exit !found }' \
        "$root/tests/known_misses.txt"
}
work() {
    local name=$1 what=$2 found=$3 unit=$4 reason
    if [ "$found" -gt 0 ] && listed "$name" >/dev/null; then
        printf '%-4s %-44s %s\n' PASS "$what" "$found $unit (listed as a known miss: remove it)"
        status=1
    elif [ "$found" -gt 0 ]; then
        report PASS "$what" "$found $unit"
    elif reason=$(listed "$name"); then
        printf '%-4s %-44s %s\n' MISS "$what" "0 $unit, listed: $reason"
    else
        report FAIL "$what" "0 $unit"
    fi
}
work hold_sram_input "hold violations at SRAM inputs, fast corner" "$hold" endpoint-scenes
work slew_editable "slew violations on nets the tool may edit, SS" "$editable" pin-scenes
[ "$kept" -eq 0 ] && verdict=PASS || verdict=FAIL
report $verdict "slew violations on dont-touch nets" "$kept pin-scenes"
if [ "$kept" -gt 0 ]; then
    awk -F'\t' 'NR > 1 && $2 == "slew" && $6 != "-"' "$table" | head -5 >&2
fi
exit $status
