#!/usr/bin/env bash
# ===========================================================================
#  side.sh                  a command on the side cores, at low priority
# ===========================================================================
set -uo pipefail

[ $# -ge 1 ] || { echo "usage: side.sh COMMAND [ARG ...]" >&2; exit 2; }
command -v taskset >/dev/null || { echo "side.sh: taskset not found" >&2; exit 2; }

# The reduced tile's chain slowed from 11 to 16 minutes with the side
# pieces beside it at nice 15 alone, so the side pieces are also kept off
# the first cores, where the chain's threads run.
nice_level=${SIDE_NICE:-15}
count=${SIDE_CORES:-1}

# ---------------------------------------------------------------------------
#  Cores of this process, last ones first
# ---------------------------------------------------------------------------
allowed=$(taskset -pc $$ | sed 's/.*: //')
cpus=()
for range in ${allowed//,/ }; do
    if [[ $range == *-* ]]; then
        for ((cpu = ${range%-*}; cpu <= ${range#*-}; cpu++)); do cpus+=("$cpu"); done
    else
        cpus+=("$range")
    fi
done
[ ${#cpus[@]} -gt 0 ] || { echo "side.sh: no cores read from '$allowed'" >&2; exit 2; }
[ "$count" -lt ${#cpus[@]} ] || count=$(( ${#cpus[@]} > 1 ? ${#cpus[@]} - 1 : 1 ))
side=$(IFS=,; echo "${cpus[*]: -$count}")

exec nice -n "$nice_level" taskset -c "$side" "$@"
