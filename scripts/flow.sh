#!/usr/bin/env bash
# ===========================================================================
#  flow.sh                  compute tile through ORFS, redone on content
# ===========================================================================
set -euo pipefail

variant=${1:?usage: flow.sh small|full [make target|stamp]}
target=${2:-}
root=$(cd "$(dirname "$0")/.." && pwd)
tile=$root/designs/compute_tile
work=${TILE_WORK:-$root/build/compute_tile/$variant}
cores=${NUM_CORES:-$(nproc)}

case $variant in
    small) design=compute_tile_small ;;
    full)  design=compute_tile ;;
    *)     echo "flow.sh: unknown variant $variant" >&2; exit 2 ;;
esac

for tool in openroad yosys make sha256sum; do
    command -v $tool >/dev/null || { echo "flow.sh: $tool not found" >&2; exit 2; }
done
[ -n "${FLOW_HOME:-}" ] && [ -f "$FLOW_HOME/Makefile" ] || { echo "flow.sh: FLOW_HOME is not an ORFS flow folder" >&2; exit 2; }

# ---------------------------------------------------------------------------
#  Input stamp
# ---------------------------------------------------------------------------
# The stamp covers every file the flow reads from this project, the variant,
# the dont-use list and the tool versions, so a new checkout with the same
# content reuses the result while any content change reruns the flow. The
# full tile's stamp leaves out the reduced tile's own files (*small*).
stamp() {
    {
        echo "variant $variant"
        (cd "$root" && find designs/compute_tile/rtl designs/compute_tile/constraints designs/compute_tile/flow \
            scripts/flow.sh eco/hierarchy.tcl -type f | { [ "$variant" = full ] && grep -v small || cat; } |
            LC_ALL=C sort | xargs sha256sum)
        openroad -version 2>/dev/null | head -1
        yosys -V 2>/dev/null | head -1
    } | sha256sum | cut -d' ' -f1
}

final=$work/results/asap7/$design/base/6_final.odb
want=$(stamp)
# "stamp" prints the input stamp alone, for a result adopted from a run of
# the same content.
if [ "$target" = stamp ]; then
    echo "$want"
    exit 0
fi
if [ -z "$target" ] && [ -f "$final" ] && [ -f "$work/inputs.sha256" ] && [ "$(cat "$work/inputs.sha256")" = "$want" ]; then
    echo "flow.sh: $variant is up to date ($want)"
    exit 0
fi

mkdir -p "$work"
if [ -z "$target" ] && [ -f "$work/inputs.sha256" ] && [ "$(cat "$work/inputs.sha256")" != "$want" ]; then
    echo "flow.sh: inputs changed, rebuilding $variant from synthesis"
    rm -rf "$work/results" "$work/logs" "$work/reports" "$work/objects"
fi
rm -f "$work/inputs.sha256"

# ---------------------------------------------------------------------------
#  ORFS
# ---------------------------------------------------------------------------
# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. It frees the HB delay cells, which the platform's *xp* pattern bars.
dont_use=$(grep -v '^#' "$tile/flow/dont_use.txt" | tr '\n' ' ')

orfs() {
    make -f "$FLOW_HOME/Makefile" \
        DESIGN_CONFIG="$tile/flow/config.mk" \
        TILE_VARIANT="$variant" \
        FLOW_HOME="$FLOW_HOME" \
        WORK_HOME="$work" \
        NUM_CORES="$cores" \
        "$@"
}

# Synthesis maps to RVT alone; the later stages may use every flavour.
cd "$work"
orfs DONT_USE_CELLS="$dont_use *_ASAP7_75t_L *_ASAP7_75t_SL" synth
if [ "$target" != synth ]; then
    orfs DONT_USE_CELLS="$dont_use" ${target}
fi

if [ -z "$target" ]; then
    [ -f "$final" ] || { echo "flow.sh: $final was not written" >&2; exit 1; }
    echo "$want" > "$work/inputs.sha256"
fi
