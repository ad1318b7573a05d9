#!/usr/bin/env bash
# =============================================================================
# run.sh
# Build and run the compute tile testbench
# =============================================================================

set -u

design_dir=$(cd "$(dirname "$0")/.." && pwd)
repo_dir=$(cd "$design_dir/../.." && pwd)
build_dir=${BENCH_BUILD_DIR:-$repo_dir/build/compute_tile/bench}
jobs=${BENCH_JOBS:-4}
tests=(func div reset_array reset_bus reset_cfg first_access)

if ! command -v verilator >/dev/null 2>&1; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

design_sources=(
  "$design_dir"/rtl/*.sv
  "$design_dir"/models/fakeram7_256x32.sv
  "$design_dir"/tb/BUFx4_ASAP7_75t_R.sv
  "$design_dir"/tb/INVx2_ASAP7_75t_R.sv
  "$design_dir"/tb/AO22x2_ASAP7_75t_R.sv
)

passed=0
failed=0
mkdir -p "$build_dir" || exit 1

# -----------------------------------------------------------------------------
# Lint
# -----------------------------------------------------------------------------

# The reduced tile fills half of each SRAM word, so its upper lanes are
# unread by design; only that warning is waived, and only for that top.
for top in compute_tile compute_tile_small; do
  waivers=()
  [ "$top" = compute_tile_small ] && waivers=(-Wno-UNUSEDSIGNAL)
  if ! verilator --lint-only -Wall "${waivers[@]}" --top-module "$top" "${design_sources[@]}" \
      >"$build_dir/$top.lint.log" 2>&1; then
    echo "LINT FAIL $top (see $build_dir/$top.lint.log)"
    failed=$((failed + 1))
  fi
done

# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

# The testbench is told the parameters of each top as they stand in the RTL:
# the defaults of compute_tile, and the overrides in compute_tile_small.
default_of() {
  sed -nE "s/^[[:space:]]*parameter int $1[[:space:]]*=[[:space:]]*([0-9]+).*/\1/p" \
    "$design_dir/rtl/compute_tile.sv" | head -n 1
}

override_of() {
  local value
  value=$(grep -oE "\.$1\([0-9]+\)" "$design_dir/rtl/compute_tile_small.sv" | head -n 1 | tr -dc 0-9)
  echo "${value:-$(default_of "$1")}"
}

declare -A geometry
for name in ROWS COLS BANKS ACC_W; do
  geometry[compute_tile.$name]=$(default_of "$name")
  geometry[compute_tile_small.$name]=$(override_of "$name")
done

geometry_defines() {
  local top=$1 name value
  for name in ROWS COLS BANKS ACC_W; do
    value=${geometry[$top.$name]}
    [ -n "$value" ] || return 1
    printf '+define+TILE_%s=%s\n' "$name" "$value"
  done
}

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# The testbench drives on falling edges and has computed delays, which the
# two suppressed warnings would otherwise flag.
build() {
  local top=$1
  shift
  rm -rf "${build_dir:?}/$top"
  verilator --binary --timing -j "$jobs" --timescale 1ps/1ps \
    -Wno-INITIALDLY -Wno-ZERODLY \
    --top-module compute_tile_tb --Mdir "$build_dir/$top" -o sim "$@" \
    "${design_sources[@]}" "$design_dir/tb/compute_tile_tb.sv" \
    >"$build_dir/$top.build.log" 2>&1
}

declare -A built
for top in compute_tile compute_tile_small; do
  if ! mapfile -t defines < <(geometry_defines "$top") || [ ${#defines[@]} -ne 4 ]; then
    built[$top]=0
    echo "BUILD FAIL $top (parameters not found in the RTL)"
    continue
  fi
  [ "$top" = compute_tile_small ] && defines+=(+define+SMALL_TILE)
  echo "BUILD $top ${defines[*]}"
  if build "$top" "${defines[@]}"; then
    built[$top]=1
  else
    built[$top]=0
    echo "BUILD FAIL $top (see $build_dir/$top.build.log)"
  fi
done

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

for top in compute_tile compute_tile_small; do
  for test in "${tests[@]}"; do
    log=$build_dir/$top.$test.log
    if [ "${built[$top]}" != 1 ]; then
      echo "FAIL $top $test (not built)"
      failed=$((failed + 1))
      continue
    fi
    start=$EPOCHREALTIME
    timeout 120 "$build_dir/$top/sim" +test="$test" +verilator+error+limit+1000 >"$log" 2>&1
    status=$?
    seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.2f", b - a }')
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
    figure=$(grep -E '^FIGURE ' "$log" | tr '\n' ' ')
    if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
      printf 'PASS %-18s %-13s %6.2f s %s\n' "$top" "$test" "$seconds" "$figure"
      passed=$((passed + 1))
    else
      printf 'FAIL %-18s %-13s %6.2f s exit %d, %s\n' "$top" "$test" "$seconds" "$status" "${verdict:-no verdict}"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
