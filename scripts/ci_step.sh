#!/usr/bin/env bash
# ===========================================================================
#  ci_step.sh               timed pieces of the test command
# ===========================================================================
set -uo pipefail

usage() {
    echo "usage: ci_step.sh run DIR NAME COMMAND [ARG ...]" >&2
    echo "       ci_step.sh wait DIR NAME [SECONDS]" >&2
    echo "       ci_step.sh report DIR NAME ..." >&2
    exit 2
}

action=${1:-}
dir=${2:-}
[ -n "$dir" ] || usage
shift 2 || usage

# ---------------------------------------------------------------------------
#  Run
# ---------------------------------------------------------------------------
# A piece may take several commands; each adds a line, and the report
# spans them.
if [ "$action" = run ]; then
    [ $# -ge 2 ] || usage
    name=$1
    shift
    mkdir -p "$dir"
    began=$(date +%s)
    "$@"
    status=$?
    printf '%s\t%s\t%s\t%s\n' "$name" "$began" "$(date +%s)" "$status" >>"$dir/steps.tsv"
    exit $status
fi
# ---------------------------------------------------------------------------
#  Wait
# ---------------------------------------------------------------------------
# Waits until the piece NAME has ended, passed or failed, so that a piece
# can follow another without depending on its success. A piece that has
# not ended within SECONDS (default 3600) fails the wait.
if [ "$action" = wait ]; then
    [ $# -ge 1 ] || usage
    name=$1
    limit=${2:-3600}
    waited=0
    until [ -f "$dir/steps.tsv" ] && awk -F'\t' -v name="$name" '$1 == name { found = 1 } END { exit !found }' "$dir/steps.tsv"; do
        if [ "$waited" -ge "$limit" ]; then
            echo "ci_step.sh: piece $name did not end within $limit s" >&2
            exit 1
        fi
        sleep 5
        waited=$((waited + 5))
    done
    exit 0
fi
[ "$action" = report ] || usage
[ $# -ge 1 ] || usage

# ---------------------------------------------------------------------------
#  Report
# ---------------------------------------------------------------------------
# A piece with no line did not run, which happens when a piece before it
# failed, and counts as failed.
clock() { printf '%d:%02d' $(($1 / 60)) $(($1 % 60)); }

mkdir -p "$dir" || exit 2
steps=$dir/steps.tsv
[ -f "$steps" ] || : >"$steps"
first=$(cut -f2 "$steps" | sort -n | head -1)
last=$(cut -f3 "$steps" | sort -n | tail -1)
passed=0
failed=0
table=$dir/times.tsv
printf 'piece\tstart_s\tend_s\twall_s\tstatus\n' >"$table"
printf '%-14s %7s %7s %7s  %s\n' piece start end wall status
for name in "$@"; do
    line=$(awk -F'\t' -v name="$name" '
        $1 == name {
            if (!seen || $2 < start) start = $2
            if (!seen || $3 > end) end = $3
            if ($4 != 0) status = $4
            seen = 1
        }
        END { if (seen) print start, end, status + 0 }' "$steps")
    if [ -z "$line" ]; then
        failed=$((failed + 1))
        printf '%-14s %7s %7s %7s  %s\n' "$name" - - - "not run"
        printf '%s\t-\t-\t-\tnot run\n' "$name" >>"$table"
        continue
    fi
    read -r start end status <<<"$line"
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        verdict=pass
    else
        failed=$((failed + 1))
        verdict="fail ($status)"
    fi
    printf '%-14s %7s %7s %7s  %s\n' "$name" "$(clock $((start - first)))" "$(clock $((end - first)))" \
        "$(clock $((end - start)))" "$verdict"
    printf '%s\t%s\t%s\t%s\t%s\n' "$name" $((start - first)) $((end - first)) $((end - start)) "$verdict" >>"$table"
done
[ -n "$first" ] && echo "wall time $(clock $((last - first)))"
echo "pieces: $passed passed, $failed failed"
[ $failed -eq 0 ]
