#!/usr/bin/env bash
# ===========================================================================
# build_case.sh       place, route and extract one test case
# ===========================================================================
#
# Usage: tests/cases/build_case.sh NAME [-force]
#
# The case is rebuilt only when the checksum of its inputs changes.

set -euo pipefail

name=${1:?usage: build_case.sh NAME [-force]}
force=${2:-}
repo=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
source_dir=$repo/tests/cases/$name
out_dir=$repo/build/tests/cases/$name
threads=${CASE_THREADS:-4}

fail() { echo "build_case: $name: $*" >&2; exit 1; }

[[ -f $source_dir/case.sh ]] || fail "no case.sh in $source_dir"
command -v openroad >/dev/null || fail "openroad not on PATH"
command -v tclsh >/dev/null || fail "tclsh not on PATH"
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
platform=$FLOW_HOME/platforms/asap7
source "$source_dir/case.sh"

# Liberty of each corner, as the case scripts read it
declare -A liberty
for corner in SS TT FF; do
  liberty[$corner]=$(tclsh "$repo/tests/cases/liberty.tcl" $corner) \
    || fail "tests/cases/liberty.tcl gave no Liberty for $corner"
  [[ -n ${liberty[$corner]} ]] || fail "tests/cases/liberty.tcl listed no Liberty for $corner"
done

# ---------------------------------------------------------------------------
# Input checksums
# ---------------------------------------------------------------------------
mkdir -p "$out_dir"

# One build of a case at a time.
exec 9> "$out_dir.lock"
flock 9

stamp=$out_dir/inputs.sha256
inputs=$(mktemp)
trap 'rm -f "$inputs"' EXIT
{
  (cd "$source_dir" && find . -type f | LC_ALL=C sort | xargs sha256sum)
  sha256sum "$repo/tests/cases/build_case.sh" "$repo/tests/cases/liberty.tcl" "$repo/eco/hierarchy.tcl" \
    | sed "s|$repo/||"
  for file in $CASE_PLATFORM_FILES; do
    [[ -f $platform/$file ]] || fail "missing platform file $file"
    sha256sum "$platform/$file" | sed "s|$platform/|platform/|"
  done
  for corner in SS TT FF; do
    for file in ${liberty[$corner]}; do
      [[ -f $file ]] || fail "missing Liberty $file"
      echo "$(sha256sum < "$file" | cut -d' ' -f1)  ${file#"$platform/"}"
    done
  done
  echo "openroad $(openroad -version 2>/dev/null | head -1)"
} > "$inputs"

outputs="routed.odb routed.def routed.v routed.spef config.tcl"
complete=1
for file in $outputs; do [[ -s $out_dir/$file ]] || complete=0; done
if [[ $force != -force && $complete == 1 && -f $stamp ]] && cmp -s "$inputs" "$stamp"; then
  echo "build_case: $name is up to date"
  exit 0
fi
rm -f "$stamp"

# ---------------------------------------------------------------------------
# Flow
# ---------------------------------------------------------------------------
echo "build_case: building $name in $out_dir"
export CASE_OUT=$out_dir CASE_THREADS=$threads CASE_PERIOD
timeout 1500 openroad -no_init -no_splash -exit "$source_dir/flow.tcl" > "$out_dir/flow.log" 2>&1 \
  || fail "flow failed, see $out_dir/flow.log"
for file in routed.odb routed.def routed.v routed.spef; do
  [[ -s $out_dir/$file ]] || fail "flow wrote no $file"
done
[[ -f $out_dir/route_drc.rpt ]] || fail "no route DRC report"
[[ ! -s $out_dir/route_drc.rpt ]] || fail "routing left DRC violations, see route_drc.rpt"

# ---------------------------------------------------------------------------
# Violations the case must carry
# ---------------------------------------------------------------------------
declare -A figures
for corner in SS TT FF; do
  for mode in func test; do
    log=$out_dir/check_${corner}_$mode.log
    CASE_CORNER=$corner CASE_MODE=$mode timeout 300 \
      openroad -no_init -no_splash -exit "$source_dir/check.tcl" > "$log" 2>&1 \
      || fail "check of $corner $mode failed, see $log"
    line=$(grep '^CASE ' "$log") || fail "no CASE line in $log"
    echo "build_case: $line"
    read -r _ _ _ _ setup _ hold _ slew _ cap <<< "$line"
    figures[$corner.$mode.setup]=$setup
    figures[$corner.$mode.hold]=$hold
    figures[$corner.$mode.slew]=$slew
    figures[$corner.$mode.cap]=$cap
  done
done

while read -r corner mode kind; do
  [[ -n $corner ]] || continue
  value=${figures[$corner.$mode.$kind]:-}
  [[ -n $value ]] || fail "no $kind figure for $corner $mode"
  case $kind in
    setup|hold) awk -v v="$value" 'BEGIN { exit !(v < 0) }' ;;
    slew|cap)   awk -v v="$value" 'BEGIN { exit !(v > 0) }' ;;
    *)          false ;;
  esac || fail "expected a $kind violation in $corner $mode, got $value"
done <<< "$CASE_EXPECT"

# ---------------------------------------------------------------------------
# Tool configuration
# ---------------------------------------------------------------------------
libs() {
  echo "${liberty[$1]//$'\n'/ }"
}
sed -e "s|@PLATFORM@|$platform|g" -e "s|@SOURCE@|$source_dir|g" -e "s|@PERIOD@|$CASE_PERIOD|g" \
    -e "s|@LIBS_SS@|$(libs SS)|" -e "s|@LIBS_TT@|$(libs TT)|" -e "s|@LIBS_FF@|$(libs FF)|" \
    "$source_dir/config.tcl.in" > "$out_dir/config.tcl"

cp "$inputs" "$stamp"
echo "build_case: $name done"
