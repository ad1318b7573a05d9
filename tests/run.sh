#!/usr/bin/env bash
# ===========================================================================
# run.sh              run the unit tests of dingwall-eco
# ===========================================================================
#
# Usage: tests/run.sh [-j JOBS] [NAME ...]
#
# Every file tests/unit/NAME.tcl runs in its own openroad process. A file
# may set its own time-out with a line "# timeout: SECONDS".

set -uo pipefail

repo=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
log_dir=$repo/build/tests/logs
jobs=1
default_timeout=300

while [[ $# -gt 0 ]]; do
  case $1 in
    -j) jobs=$2; shift 2 ;;
    -h|--help) sed -n '5,9p' "${BASH_SOURCE[0]}"; exit 0 ;;
    *) break ;;
  esac
done

if [[ $# -gt 0 ]]; then
  files=()
  for name in "$@"; do files+=("$repo/tests/unit/${name%.tcl}.tcl"); done
else
  mapfile -t files < <(ls "$repo"/tests/unit/*.tcl 2>/dev/null | LC_ALL=C sort)
fi

mkdir -p "$log_dir"
: > "$log_dir/results.txt"

# The planted-fault runner may take a full run as the clean copy's, so the
# run records the commit it tested and how many tracked files differed.
commit=-
changed=-
if [[ $(git -C "$repo" rev-parse --show-toplevel 2>/dev/null) == "$(cd "$repo" && pwd -P)" ]]; then
  commit=$(git -C "$repo" rev-parse HEAD)
  changed=$(git -C "$repo" status --porcelain --untracked-files=no | wc -l)
fi
printf 'commit %s\nchanged %s\nfiles %s\n' "$commit" "$changed" "${*:-all}" > "$log_dir/source"

passed=0
failed=0
unit_count=0

# Known misses: failing tests that stay in, each listed with its reason in
# tests/known_misses.txt. They still count as failed; only a failure that is
# not listed, or a listed test that now passes, makes the run fail.
declare -A known
if [[ -f $repo/tests/known_misses.txt ]]; then
  while IFS=$'\t' read -r key reason; do
    [[ -z $key || $key == \#* ]] && continue
    known[$key]=$reason
  done < "$repo/tests/known_misses.txt"
fi
unexpected=0
seen=()

report() {
  local status=$1 text=$2 line
  local key=${text%%:*}
  if [[ $status == PASS ]]; then
    passed=$((passed + 1))
    if [[ -n ${known[$key]+x} ]]; then
      line="PASS $text (listed as a known miss: remove it from tests/known_misses.txt)"
      unexpected=$((unexpected + 1))
    else
      line="PASS $text"
    fi
  else
    failed=$((failed + 1))
    if [[ -n ${known[$key]+x} ]]; then
      line="FAIL $text (known miss: ${known[$key]})"
    else
      line="FAIL $text"
      unexpected=$((unexpected + 1))
    fi
  fi
  echo "$line"
  echo "$line" >> "$log_dir/results.txt"
}

# ---------------------------------------------------------------------------
# Test cases
# ---------------------------------------------------------------------------
# The shared case builds while the files that do not name it run.
case_pid=
if ! command -v openroad >/dev/null; then
  report FAIL "setup: openroad is not on PATH"
else
  rm -f "$log_dir/case_minitile.rc"
  (
    began=$SECONDS
    "$repo/tests/cases/build_case.sh" minitile > "$log_dir/case_minitile.log" 2>&1
    echo "$? $((SECONDS - began))" > "$log_dir/case_minitile.rc"
  ) &
  case_pid=$!
fi

# ---------------------------------------------------------------------------
# One file
# ---------------------------------------------------------------------------
run_file() {
  local file=$1 name log limit rc began
  name=$(basename "$file" .tcl)
  log=$log_dir/$name.log
  if [[ ! -f $file ]]; then
    echo "@@TEST FAIL $name: no such test file" > "$log"
    echo 1 > "$log.rc"
    return
  fi
  limit=$(sed -n 's/^# timeout: *\([0-9][0-9]*\).*/\1/p' "$file" | head -1)
  limit=${limit:-$default_timeout}
  # Every file runs in a folder of its own, because the tool writes its
  # working files under the current folder.
  rm -rf "$repo/build/tests/cwd/$name"
  mkdir -p "$repo/build/tests/cwd/$name"
  began=$SECONDS
  (
    cd "$repo/build/tests/cwd/$name" && UNIT_TEST_FILE=$file UNIT_REPO=$repo \
      timeout -k 10 "$limit" openroad -no_init -no_splash -exit "$repo/tests/lib/run_one.tcl"
  ) > "$log" 2>&1
  rc=$?
  echo "$rc $limit $((SECONDS - began))" > "$log.rc"
}

# A full run starts the files with the longest time-outs first, so that the
# slowest files do not start last and stretch the run.
launch=("${files[@]}")
if [[ $# -eq 0 ]]; then
  mapfile -t launch < <(
    for file in "${files[@]}"; do
      limit=$(sed -n 's/^# timeout: *\([0-9][0-9]*\).*/\1/p' "$file" | head -1)
      printf '%s\t%s\n' "${limit:-$default_timeout}" "$file"
    done | LC_ALL=C sort -t$'\t' -k1,1nr -k2,2 | cut -f2)
fi

# Files that name the minitile case wait for its build, so in a full run
# the others go first.
if [[ $# -eq 0 ]]; then
  mapfile -t launch < <(
    for file in "${launch[@]}"; do grep -q minitile "$file" || echo "$file"; done
    for file in "${launch[@]}"; do grep -q minitile "$file" && echo "$file"; done)
fi

wait_one() {
  local pid
  wait -n -p pid
  [[ $pid == "$case_pid" ]] || running=$((running - 1))
}

running=0
for file in "${launch[@]}"; do
  if [[ -n $case_pid ]] && grep -q minitile "$file" 2>/dev/null; then
    while [[ ! -f $log_dir/case_minitile.rc ]] && kill -0 "$case_pid" 2>/dev/null; do wait_one; done
  fi
  run_file "$file" &
  running=$((running + 1))
  while [[ $running -ge $jobs ]]; do wait_one; done
done
wait

if [[ -n $case_pid ]]; then
  read -r case_rc case_seconds < "$log_dir/case_minitile.rc" 2>/dev/null || case_rc=1
  if [[ $case_rc == 0 ]]; then
    report PASS "case/minitile"
  else
    report FAIL "case/minitile: build failed, see $log_dir/case_minitile.log"
  fi
fi

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
printf 'case/minitile\t%s\n' "${case_seconds:--}" > "$log_dir/times.tsv"
for file in "${files[@]}"; do
  name=$(basename "$file" .tcl)
  log=$log_dir/$name.log
  read -r rc limit seconds < "$log.rc"
  printf '%s\t%s\n' "$name" "$seconds" >> "$log_dir/times.tsv"
  count=0
  while IFS= read -r line; do
    case $line in
      "@@TEST PASS "*) report PASS "$name/${line#@@TEST PASS }"; count=$((count + 1)) ;;
      "@@TEST FAIL "*) report FAIL "$name/${line#@@TEST FAIL }"; count=$((count + 1)) ;;
    esac
  done < "$log"
  if [[ $rc == 124 || $rc == 137 ]]; then
    report FAIL "$name: timed out after $limit s, see $log"
  elif [[ $rc != 0 ]]; then
    report FAIL "$name: openroad exited with $rc, see $log"
  elif ! grep -q '^@@END' "$log"; then
    report FAIL "$name: no end marker, see $log"
  elif [[ $count == 0 ]]; then
    report FAIL "$name: no tests ran"
  fi
  unit_count=$((unit_count + count))
done

if [[ $unit_count == 0 ]]; then
  report FAIL "setup: no unit test ran"
fi

if [[ $failed -gt 0 && $unexpected == 0 ]]; then
  echo "all $failed failures are listed known misses (tests/known_misses.txt)"
fi
echo "$passed passed, $failed failed"
echo "finished" >> "$log_dir/source"
[[ $unexpected == 0 && $((passed + failed)) -gt 0 ]]
