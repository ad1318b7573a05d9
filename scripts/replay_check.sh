#!/usr/bin/env bash
# ===========================================================================
#  replay_check.sh          tool result against its replayed change list
# ===========================================================================
set -euo pipefail

start_db=${1:?usage: replay_check.sh START.odb RESULT.odb CHANGES.tcl OUT}
result_db=${2:?}
changes=${3:?}
out=${4:?}
root=$(cd "$(dirname "$0")/.." && pwd)

for file in "$start_db" "$result_db" "$changes"; do
    [ -s "$file" ] || { echo "replay_check.sh: $file missing" >&2; exit 1; }
done
mkdir -p "$out"
rm -f "$out"/result.txt "$out"/replayed.txt

# Nets are compared by their pins, because a replayed buffer's new net is
# named as in the change list but the netlist writer may not be involved.
REPLAY_DB=$result_db REPLAY_OUT=$out/result.txt \
    openroad -no_init -no_splash -exit "$root/scripts/replay_check.tcl" > "$out/result.log" 2>&1 \
    || { tail -5 "$out/result.log"; echo "replay_check.sh: reading the result failed" >&2; exit 1; }
REPLAY_DB=$start_db REPLAY_CHANGES=$changes REPLAY_OUT=$out/replayed.txt \
    openroad -no_init -no_splash -exit "$root/scripts/replay_check.tcl" > "$out/replay.log" 2>&1 \
    || { tail -5 "$out/replay.log"; echo "replay_check.sh: the replay failed" >&2; exit 1; }
for file in result replayed; do
    [ -s "$out/$file.txt" ] || { echo "replay_check.sh: $out/$file.txt not written" >&2; exit 1; }
done

if diff "$out/result.txt" "$out/replayed.txt" > "$out/diff.txt"; then
    echo "replay_check.sh: PASS, $(wc -l < "$out/result.txt") instance and net lines agree"
else
    echo "replay_check.sh: FAIL, $(grep -c '^[<>]' "$out/diff.txt") lines differ, first:"
    head -6 "$out/diff.txt"
    exit 1
fi
