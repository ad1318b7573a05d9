#!/usr/bin/env bash
# ===========================================================================
# run.sh              plant each fault of the table and run its checks
# ===========================================================================
#
# Usage: tests/faults/run.sh [-j RUNS] [-u TESTS] [-c CORES] [-s STOCK]
#                            [-k KINDS] [-o OUT] [-b LOGS] [ID ...]
#        tests/faults/run.sh -r OUT,OUT,...
#
#   -j RUNS   faults run side by side (default 3)
#   -u TESTS  unit test files at once in each run (default 3)
#   -c CORES  cores of each sign-off or flow run (default 2)
#   -s STOCK  stock flow result of the reduced tile
#             (default build/compute_tile/small)
#   -k KINDS  only the rows whose last check to become ready is of one of
#             these kinds (unit, then early and flow, then eco)
#   -o OUT    output folder (default build/faults)
#   -b LOGS   clean unit results from a full tests/run.sh run of this
#             commit, with no tracked file changed (its logs folder)
#   -r OUTS   report the rows of several runs' output folders together
#
# A fault counts as passed when a check that passes on a clean copy fails
# on the planted one. Rows marked equivalent are listed and not counted.

set -uo pipefail
export LC_ALL=C

repo=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
here=$repo/tests/faults
table=${FAULT_TABLE:-$here/table.tsv}
out=$repo/build/faults
stock=$repo/build/compute_tile/small
runs=3
unit_jobs=3
cores=2
kinds=unit,early,flow,eco
clean_logs=
report_only=

usage() { sed -n '5,22p' "${BASH_SOURCE[0]}" >&2; exit 2; }
while getopts "j:u:c:s:k:o:b:r:h" option; do
    case $option in
        j) runs=$OPTARG ;;
        u) unit_jobs=$OPTARG ;;
        c) cores=$OPTARG ;;
        s) stock=$(cd "$OPTARG" 2>/dev/null && pwd) || { echo "run.sh: no folder $OPTARG" >&2; exit 2; } ;;
        k) kinds=$OPTARG ;;
        o) out=$(mkdir -p "$OPTARG" && cd "$OPTARG" && pwd) || { echo "run.sh: cannot make $OPTARG" >&2; exit 2; } ;;
        b) clean_logs=$(cd "$OPTARG" 2>/dev/null && pwd) || { echo "run.sh: no folder $OPTARG" >&2; exit 2; } ;;
        r) report_only=$OPTARG ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
wanted=("$@")
for kind in ${kinds//,/ }; do
    case $kind in
        unit|early|flow|eco) ;;
        *) echo "run.sh: unknown check kind $kind" >&2; exit 2 ;;
    esac
done

for tool in tclsh git tar jq setsid timeout pkill flock; do
    command -v $tool >/dev/null || { echo "run.sh: $tool not found" >&2; exit 2; }
done
[ -f "$table" ] || { echo "run.sh: no fault table $table" >&2; exit 2; }

# ---------------------------------------------------------------------------
# Rows
# ---------------------------------------------------------------------------
# Columns: id file block neighbours operator original mutated check status note
declare -A row_check row_status row_file
ids=()
while IFS=$'\t' read -r id file _ _ _ _ _ check status _; do
    [ "$id" = id ] && continue
    [ -n "$id" ] || continue
    if [ ${#wanted[@]} -gt 0 ] && [[ ! " ${wanted[*]} " =~ " $id " ]]; then
        continue
    fi
    ids+=("$id")
    row_check[$id]=$check
    row_status[$id]=$status
    row_file[$id]=$file
done < "$table"
[ ${#ids[@]} -gt 0 ] || { echo "run.sh: no rows to run" >&2; exit 2; }

# Checks of a row, one a line. Commas part the checks, and also the test
# names in unit:NAME,NAME, so a part that names no check joins the one before.
checks_of() {
    echo "$1" | tr ',' '\n' | awk '
        /^(unit|early|flow|eco)(:|$)/ { if (check != "") print check; check = $0; next }
        { check = check "," $0 }
        END { if (check != "") print check }'
}

# ---------------------------------------------------------------------------
# Report of several runs
# ---------------------------------------------------------------------------
# Every row of the table must have exactly one result among the folders.
print_results() {
    local file=$1 id verdict kind detail passed=0 failed=0
    while IFS=$'\t' read -r id _ verdict kind detail; do
        [ "$id" = id ] && continue
        if [ "${row_status[$id]}" = active ]; then
            if [ "$verdict" = caught ]; then
                passed=$((passed + 1))
            else
                failed=$((failed + 1))
            fi
        fi
        printf '%-5s %-10s %-6s %-42s %s\n' "$id" "$verdict" "$kind" "${row_file[$id]}" "$detail"
    done < "$file"
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ] && [ $passed -gt 0 ]
}

if [ -n "$report_only" ]; then
    combined=$(mktemp)
    trap 'rm -f "$combined"' EXIT
    printf 'id\tfile\tresult\tcheck\tdetail\n' > "$combined"
    for id in "${ids[@]}"; do
        found=()
        for folder in ${report_only//,/ }; do
            line=$(awk -F'\t' -v id="$id" '$1 == id' "$folder/results.tsv" 2>/dev/null)
            [ -n "$line" ] && found+=("$line")
        done
        if [ ${#found[@]} -eq 1 ]; then
            echo "${found[0]}" >> "$combined"
        elif [ ${#found[@]} -eq 0 ] && [ "${row_status[$id]}" = active ]; then
            printf '%s\t%s\terror\t-\tno run reported it\n' "$id" "${row_file[$id]}" >> "$combined"
        elif [ ${#found[@]} -gt 1 ]; then
            printf '%s\t%s\terror\t-\treported by %d runs\n' "$id" "${row_file[$id]}" ${#found[@]} >> "$combined"
        else
            printf '%s\t%s\t%s\t-\tnot counted\n' "$id" "${row_file[$id]}" "${row_status[$id]}" >> "$combined"
        fi
    done
    print_results "$combined"
    exit
fi

# Rows whose last check to become ready is of a kind this run takes. Unit
# tests need only the checkout, the early and flow checks the stock flow
# result, and the tool run its start.
rank_of() {
    case $1 in
        unit)       echo 0 ;;
        early|flow) echo 1 ;;
        eco)        echo 2 ;;
        *)          echo -1 ;;
    esac
}

taken=()
for id in "${ids[@]}"; do
    last=unit
    for check in $(checks_of "${row_check[$id]}"); do
        kind=${check%%:*}
        [ "$(rank_of "$kind")" -ge 0 ] || { echo "run.sh: $id: unknown check $check" >&2; exit 2; }
        [ "$(rank_of "$kind")" -gt "$(rank_of "$last")" ] && last=$kind
    done
    case ",$kinds," in
        *",$last,"*) taken+=("$id") ;;
    esac
done
ids=("${taken[@]}")
if [ ${#ids[@]} -eq 0 ]; then
    mkdir -p "$out"
    printf 'id\tfile\tresult\tcheck\tdetail\n' > "$out/results.tsv"
    echo "run.sh: no rows of kinds $kinds"
    exit 0
fi

need_unit=0 need_early=0 need_eco=0
for id in "${ids[@]}"; do
    [ "${row_status[$id]}" = active ] || continue
    for check in $(checks_of "${row_check[$id]}"); do
        case ${check%%:*} in
            unit)  need_unit=1 ;;
            early) need_early=1 ;;
            flow)  need_early=1 ;;
            eco)   need_eco=1 ;;
            *)     echo "run.sh: $id: unknown check $check" >&2; exit 2 ;;
        esac
    done
done

# One run at a time in a folder, because every run rewrites it.
mkdir -p "$out"
exec 8> "$out/.lock"
flock -n 8 || { echo "run.sh: another fault run holds $out" >&2; exit 2; }

# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------
# The tracked files are taken from the checkout once, into the clean
# copy, and every planted copy starts from that snapshot. The stock flow
# result is linked in, entry by entry, so that a copy's own outputs land
# in the copy. The unit test cases come from the clean copy.
snapshot() {
    local copy=$1 case
    rm -rf "$copy"
    mkdir -p "$copy/build"
    git -C "$repo" ls-files -z |
        tar -C "$repo" --null --ignore-failed-read -T - -cf - 2>/dev/null |
        tar -C "$copy" -xf - || return 1
    link_stock "$copy"

    # Every built case is taken, under its build lock, so that no copy
    # builds it again. A case whose inputs the fault changes is rebuilt in
    # the copy, since its stamp then differs.
    for case in "$repo"/build/tests/cases/*/; do
        [ -d "$case" ] || continue
        case=${case%/}
        mkdir -p "$copy/build/tests/cases"
        flock "$case.lock" cp -a "$case" "$copy/build/tests/cases/" || return 1
    done
}

make_copy() {
    local copy=$1
    rm -rf "$copy"
    mkdir -p "$copy/build"
    tar -C "$base/tree" --exclude=./build -cf - . | tar -C "$copy" -xf - || return 1
    link_stock "$copy"
    if [ -d "$base/tree/build/tests/cases" ]; then
        mkdir -p "$copy/build/tests"
        cp -a "$base/tree/build/tests/cases" "$copy/build/tests/"
    fi
}

link_stock() {
    local copy=$1 entry
    [ -d "$stock" ] || return 0
    mkdir -p "$copy/build/compute_tile/small"
    for entry in "$stock"/*; do
        [ -e "$entry" ] && ln -s "$entry" "$copy/build/compute_tile/small/"
    done
    return 0
}

# Ends a job started with setsid and everything in its session, which
# includes the process groups that timeout makes for each test.
kill_session() {
    local session=$1
    pkill -TERM -s "$session" 2>/dev/null
    sleep 2
    pkill -KILL -s "$session" 2>/dev/null
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Each writes its outcome to a file: "pass", "fail ITEM ..." or
# "error REASON". An error means the check could not run.

# The row's own tests first, in the table's order, which puts the file
# that caught the row last time first, then the rest, the quickest on the
# clean copy first, so that a caught fault stops the run soon.
unit_order() {
    local copy=$1 first=${2#:} name
    local -a own=() quickest=() names=()
    for name in ${first//,/ }; do
        [ -f "$copy/tests/unit/$name.tcl" ] && own+=("$name")
    done
    mapfile -t quickest < <(ls "$copy"/tests/unit/*.tcl 2>/dev/null | xargs -n1 basename | sed 's/\.tcl$//' |
        awk -v times="$base/unit.times" '
            BEGIN { while ((getline line < times) > 0) { split(line, f, "\t"); t[f[1]] = f[2] } }
            { print ($0 in t && t[$0] ~ /^[0-9]+$/ ? t[$0] : 999999) "\t" $0 }' |
        sort -t$'\t' -k1,1n -k2,2 | cut -f2)
    names=("${own[@]}")
    for name in "${quickest[@]}"; do
        [[ " ${own[*]} " =~ " $name " ]] || names+=("$name")
    done
    echo "${names[@]}"
}

# Unit tests, stopped at the first failure that the clean copy does not
# show once the clean copy's failures are known.
check_unit() {
    local copy=$1 log=$2 outcome=$3 first=${4:-} known=${5:-} pid new
    (cd "$copy" && exec setsid tests/run.sh -j "$unit_jobs" $(unit_order "$copy" "$first")) > "$log" 2>&1 &
    pid=$!
    while kill -0 "$pid" 2>/dev/null; do
        sleep 5
        [ -n "$known" ] || continue
        new=$(cd "$copy/build/tests/logs" 2>/dev/null &&
              grep -H '^@@TEST FAIL ' -- *.log 2>/dev/null |
              sed -E 's/^([^:]+)\.log:@@TEST FAIL ([^:]*).*/\1\/\2/' |
              grep -vxF -f "$known" | head -1)
        if [ -n "$new" ]; then
            kill_session "$pid"
            wait "$pid" 2>/dev/null
            echo "fail $new (stopped early)" > "$outcome"
            return
        fi
    done
    wait "$pid"
    unit_outcome "$log" "$outcome" "$known"
}

unit_outcome() {
    local log=$1 outcome=$2 known=$3 new
    if grep -qE '^FAIL setup:' "$log" || ! grep -qE '^PASS ' "$log"; then
        echo "error $(grep -m1 -E '^FAIL setup:' "$log" || echo 'no unit test passed')" > "$outcome"
        return
    fi
    grep -E '^FAIL ' "$log" | sed -E 's/^FAIL ([^:]*).*/\1/' | sort -u > "$outcome.failures"
    if [ -n "$known" ]; then
        new=$(grep -vxF -f "$known" "$outcome.failures" | head -3 | tr '\n' ' ')
        if [ -n "$new" ]; then
            echo "fail $new" > "$outcome"
            return
        fi
    fi
    echo pass > "$outcome"
}

# A finished full unit run of this commit in the checkout stands for the
# clean copy's, if no tracked file differed from the commit then or now.
# Otherwise it returns 1, and the clean copy runs its own.
unit_from_logs() {
    local logs=$1 log=$2 outcome=$3 commit
    commit=$(git -C "$repo" rev-parse HEAD 2>/dev/null)
    if ! grep -qx "commit $commit" "$logs/source" 2>/dev/null || ! grep -qx 'changed 0' "$logs/source" ||
       ! grep -qx 'files all' "$logs/source" || ! grep -qx finished "$logs/source"; then
        echo "run.sh: $logs holds no finished full unit run of commit ${commit:-unknown} without changes; the clean copy runs its own"
        return 1
    fi
    if [ -n "$(git -C "$repo" status --porcelain --untracked-files=no)" ]; then
        echo "run.sh: tracked files changed after the unit run in $logs; the clean copy runs its own"
        return 1
    fi
    cp "$logs/results.txt" "$log"
    cp "$logs/times.tsv" "$base/unit.times" 2>/dev/null
    unit_outcome "$log" "$outcome" ""
    echo "run.sh: clean unit results taken from the run in $logs (commit $commit)"
}

early_db() {
    local base=$stock/results/asap7/compute_tile_small/base file
    for file in 3_place.odb 6_final.odb 1_2_yosys.v; do
        [ -f "$base/$file" ] && { echo "$base/$file"; return; }
    done
}

# Early sign-off of the constraints on a placed database. Every check and
# item is listed with its status, so a fault is judged item by item.
check_early() {
    local copy=$1 db=$2 report=$3 outcome=$4 rc
    if [ -z "$db" ] || [ ! -f "$db" ]; then
        echo "error no database or netlist of the reduced tile in $stock" > "$outcome"
        return
    fi
    (cd "$copy" && timeout 1200 signoff run -j "$cores" signoff/compute_tile_small.toml \
        --early "$db" --out "$report") > "$report.log" 2>&1
    rc=$?
    if [ $rc -ge 2 ] || [ ! -f "$report/report.json" ]; then
        echo "error signoff exited with $rc and no report, see $report.log" > "$outcome"
        return
    fi
    jq -r '.checks | to_entries[] | .key as $check |
           "\($check)\t\(.value.status)\t-",
           (.value.items[]? | "\($check)/\(.name)\t\(.status)\t\(.text // "-" | gsub("[\t\n]"; " "))")' \
        "$report/report.json" | sort -u > "$outcome.items" || {
        echo "error report.json of $report does not parse" > "$outcome"
        return
    }
    echo pass > "$outcome"
}

# Items that pass on the clean copy and not on the planted one.
early_new_failures() {
    local base=$1 planted=$2
    join -t $'\t' <(awk -F'\t' '$2 == "pass" { print $1 }' "$base" | sort) \
         <(awk -F'\t' '$2 != "pass" && $2 != "n/a" { print $1 "\t" $2 }' "$planted" | sort) |
        head -3 | tr '\t\n' '  '
}

# Items that fail on both copies and say something else on the planted one.
early_changed_failures() {
    local base=$1 planted=$2
    join -t $'\t' <(awk -F'\t' '$2 != "pass" && $2 != "n/a"' "$base" | sort) \
         <(awk -F'\t' '$2 != "pass" && $2 != "n/a"' "$planted" | sort) |
        awk -F'\t' '$3 != $5 { print $1 }' | head -3 | tr '\n' ' '
}

# The tool end to end on the reduced tile's start.
check_eco() {
    local copy=$1 log=$2 outcome=$3 rc
    if [ ! -x "$copy/scripts/eco.sh" ]; then
        echo "error scripts/eco.sh is missing, so the tool run cannot run" > "$outcome"
        return
    fi
    if [ ! -f "$stock/start/start.odb" ]; then
        echo "error no start of the reduced tile in $stock/start" > "$outcome"
        return
    fi
    (cd "$copy" && timeout 1800 scripts/eco.sh small) > "$log" 2>&1
    rc=$?
    if [ $rc -eq 124 ]; then
        echo "error the tool run timed out" > "$outcome"
    elif [ $rc -ne 0 ]; then
        echo "fail tool run exited with $rc" > "$outcome"
    else
        echo pass > "$outcome"
    fi
}

# The flow rerun in the copy, up to placement, then the early check on it.
check_flow() {
    local copy=$1 dir=$2 outcome=$3 work=$2/work
    mkdir -p "$dir"
    (cd "$copy" && TILE_WORK=$work NUM_CORES=$cores timeout 3600 scripts/flow.sh small place) > "$dir/flow.log" 2>&1
    local rc=$?
    if [ $rc -eq 124 ]; then
        echo "error the flow timed out" > "$outcome"
        return
    elif [ $rc -ne 0 ]; then
        echo "fail flow.sh exited with $rc" > "$outcome"
        return
    fi
    check_early "$copy" "$work/results/asap7/compute_tile_small/base/3_place.odb" "$dir/signoff" "$outcome"
}

# ---------------------------------------------------------------------------
# Clean copy
# ---------------------------------------------------------------------------
base=$out/base
rm -rf "$base"
mkdir -p "$base"
snapshot "$base/tree" || { echo "run.sh: cannot copy the project" >&2; exit 1; }

# The clean unit results are needed before any row starts, since a row's
# unit tests stop at its first failure that the clean copy does not show.
# The clean early and tool checks run beside the rows, which wait for them
# only to judge.
db=$(early_db)
if [ $need_unit = 1 ]; then
    if [ -z "$clean_logs" ] || ! unit_from_logs "$clean_logs" "$base/unit.log" "$base/unit"; then
        check_unit "$base/tree" "$base/unit.log" "$base/unit"
    fi
    touch "$base/unit.failures"
    [ -f "$base/unit.times" ] || cp "$base/tree/build/tests/logs/times.tsv" "$base/unit.times" 2>/dev/null
    echo "clean copy, unit: $(grep -c '^PASS ' "$base/unit.log") passed, $(wc -l < "$base/unit.failures") failing before any fault"
fi
clean_jobs=()
if [ $need_early = 1 ]; then
    { check_early "$base/tree" "$db" "$base/signoff" "$base/early"; touch "$base/early.done"; } &
    clean_jobs+=($!)
fi
if [ $need_eco = 1 ]; then
    { check_eco "$base/tree" "$base/eco.log" "$base/eco"; touch "$base/eco.done"; } &
    clean_jobs+=($!)
fi

wait_clean() {
    while [ ! -f "$base/$1.done" ]; do sleep 5; done
}

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------
# Outcome of one check on a planted copy against the clean copy.
judge() {
    local kind=$1 planted=$2 clean=$3 new changed
    if [ ! -f "$clean" ] || [[ $(cat "$clean") == error* ]]; then
        echo "error clean copy: $(cat "$clean" 2>/dev/null || echo 'not run')"
        return
    fi
    if [[ $(cat "$planted") == error* ]]; then
        cat "$planted"
        return
    fi
    case $kind in
        early)
            local new
            new=$(early_new_failures "$clean.items" "$planted.items")
            changed=$(early_changed_failures "$clean.items" "$planted.items")
            if [ -n "$new" ]; then
                echo "caught $new"
            elif [ -n "$changed" ]; then
                echo "missed (new complaint only in items that fail on the clean copy too: $changed)"
            else
                echo missed
            fi
            ;;
        *)
            if [[ $(cat "$planted") == fail* && $(cat "$clean") == pass ]]; then
                echo "caught $(cut -d' ' -f2- "$planted")"
            elif [[ $(cat "$planted") == fail* ]]; then
                echo "error clean copy fails the same check"
            else
                echo missed
            fi
            ;;
    esac
}

run_fault() {
    local id=$1 dir=$out/$1 copy=$out/$1/tree check kind verdict
    rm -rf "$dir"
    mkdir -p "$dir"
    if ! make_copy "$copy"; then
        printf 'error\tcopy\tcannot copy the project\n' > "$dir/result"
        return
    fi
    if ! tclsh "$here/apply.tcl" "$copy" "$id" > "$dir/apply.log" 2>&1; then
        printf 'error\tplant\t%s\n' "$(tail -1 "$dir/apply.log")" > "$dir/result"
        return
    fi

    : > "$dir/verdicts"
    for check in $(checks_of "${row_check[$id]}"); do
        kind=${check%%:*}
        case $kind in
            unit)
                check_unit "$copy" "$dir/unit.log" "$dir/unit" "${check#unit}" "$base/unit.failures"
                verdict=$(judge unit "$dir/unit" "$base/unit")
                ;;
            early)
                check_early "$copy" "$db" "$dir/signoff" "$dir/early"
                wait_clean early
                verdict=$(judge early "$dir/early" "$base/early")
                ;;
            flow)
                check_flow "$copy" "$dir/flow" "$dir/flow.outcome"
                if [[ $(cat "$dir/flow.outcome") == fail* ]]; then
                    verdict="caught $(cut -d' ' -f2- "$dir/flow.outcome")"
                else
                    wait_clean early
                    verdict=$(judge early "$dir/flow.outcome" "$base/early")
                fi
                ;;
            eco)
                check_eco "$copy" "$dir/eco.log" "$dir/eco"
                wait_clean eco
                verdict=$(judge eco "$dir/eco" "$base/eco")
                ;;
        esac
        printf '%s\t%s\t%s\n' "${verdict%% *}" "$kind" "$(echo "$verdict" | cut -s -d' ' -f2-)" >> "$dir/verdicts"
        [[ $verdict == caught* ]] && break
    done

    # caught by any check, else the first check that could not run
    if grep -q '^caught' "$dir/verdicts"; then
        grep -m1 '^caught' "$dir/verdicts" > "$dir/result"
    elif grep -q '^error' "$dir/verdicts"; then
        grep -m1 '^error' "$dir/verdicts" > "$dir/result"
    else
        printf 'missed\t%s\t%s\n' "${row_check[$id]%%:*}" "$(cut -f3 "$dir/verdicts" | grep -v '^$' | paste -sd' ')" > "$dir/result"
    fi
}

running=0
for id in "${ids[@]}"; do
    if [ "${row_status[$id]}" != active ]; then
        rm -rf "${out:?}/$id"
        continue
    fi
    while [ $running -ge "$runs" ]; do
        wait -n -p finished
        [[ " ${clean_jobs[*]} " == *" $finished "* ]] || running=$((running - 1))
    done
    run_fault "$id" &
    running=$((running + 1))
done
wait

if [ $need_early = 1 ] && [ -f "$base/early.items" ]; then
    echo "clean copy, early: $(awk -F'\t' '$2 == "pass"' "$base/early.items" | wc -l) items pass, $(awk -F'\t' '$2 != "pass" && $2 != "n/a"' "$base/early.items" | wc -l) do not"
fi

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
results=$out/results.tsv
printf 'id\tfile\tresult\tcheck\tdetail\n' > "$results"
for id in "${ids[@]}"; do
    if [ "${row_status[$id]}" != active ]; then
        result="${row_status[$id]}"$'\t-\tnot counted'
    else
        result=$(cat "$out/$id/result" 2>/dev/null || printf 'error\t-\tno result')
    fi
    printf '%s\t%s\t%s\n' "$id" "${row_file[$id]}" "$result" >> "$results"
done
print_results "$results"
