#!/usr/bin/env bash
# ===========================================================================
#  manifest.sh              freeze manifest of a block's inputs
# ===========================================================================
set -uo pipefail
export LC_ALL=C

usage() {
    echo "usage: manifest.sh write|check [BLOCK]" >&2
    exit 2
}

action=${1:-}
block=${2:-compute_tile}
[ "$action" = write ] || [ "$action" = check ] || usage

root=$(cd "$(dirname "$0")/.." && pwd)
manifest=designs/$block/MANIFEST
command -v sha256sum >/dev/null || { echo "manifest.sh: sha256sum not found" >&2; exit 2; }
cd "$root" || exit 2
[ -d "designs/$block" ] || { echo "manifest.sh: no folder designs/$block" >&2; exit 2; }

# ---------------------------------------------------------------------------
#  Frozen inputs
# ---------------------------------------------------------------------------
# Everything that shapes the routed start: sources, SRAM model, constraints,
# flow settings and the script that drives the flow. The testbench is left
# out, because it does not change the start, and so are the reduced tile's
# own files (*small*).
covered=(
    "designs/$block/rtl"
    "designs/$block/models"
    "designs/$block/constraints"
    "designs/$block/flow"
    "eco/hierarchy.tcl"
    "scripts/flow.sh"
)

listing() {
    local path
    for path in "${covered[@]}"; do
        if [ -e "$path" ]; then
            find "$path" -type f
        fi
    done | grep -v small | sort | xargs -r sha256sum
}

# ---------------------------------------------------------------------------
#  Write
# ---------------------------------------------------------------------------
if [ "$action" = write ]; then
    current=$(listing) || exit 1
    [ -n "$current" ] || { echo "manifest.sh: nothing to freeze for $block" >&2; exit 1; }
    {
        echo "# $block frozen inputs, SHA-256; scripts/manifest.sh check compares them"
        echo "$current"
    } >"$manifest"
    echo "manifest.sh: $(echo "$current" | wc -l) files in $manifest"
    exit 0
fi

# ---------------------------------------------------------------------------
#  Check
# ---------------------------------------------------------------------------
[ -f "$manifest" ] || { echo "manifest.sh: $manifest not found" >&2; exit 1; }
frozen=$(grep -v '^#' "$manifest")
bad=$(echo "$frozen" | grep -cvE '^[0-9a-f]{64}  [^ ]+$')
if [ "$bad" -gt 0 ]; then
    echo "manifest.sh: $bad lines of $manifest do not parse" >&2
    exit 1
fi
current=$(listing) || exit 1

# Each path is compared both ways, so a changed, missing or added file fails.
report=$(join -j 2 -a 1 -a 2 -e NONE -o 0,1.1,2.1 \
            <(echo "$frozen" | sort -k 2) <(echo "$current" | sort -k 2) |
         awk '$2 != $3 {
                  if ($2 == "NONE")      print "added    " $1
                  else if ($3 == "NONE") print "missing  " $1
                  else                   print "changed  " $1
              }')
if [ -n "$report" ]; then
    echo "$report"
    echo "manifest.sh: $(echo "$report" | wc -l) frozen inputs of $block differ from $manifest" >&2
    exit 1
fi
echo "manifest.sh: $(echo "$frozen" | wc -l) frozen inputs of $block match"
