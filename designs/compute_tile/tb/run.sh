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

# shellcheck source=common.sh
source "$design_dir/tb/common.sh"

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
# Reset-domain crossings
# -----------------------------------------------------------------------------

if RDC_BUILD_DIR="$build_dir/rdc" "$design_dir/tb/rdc_check.sh" >"$build_dir/rdc.log" 2>&1; then
  echo "PASS rdc_check"
  passed=$((passed + 1))
else
  echo "FAIL $(tail -n 1 "$build_dir/rdc.log") (see $build_dir/rdc.log)"
  failed=$((failed + 1))
fi

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# The testbench drives on falling edges and has computed delays, which the
# two suppressed warnings would otherwise flag. BENCH_RTL lets it probe the
# divided clock, which a netlist does not keep. Verilator inlines every
# task into one coroutine of several megabytes, so the reduced tile took
# 5 min 20 s to build at the default -Os and 36 s at -O0. No run takes
# more than a second at -O0.
build() {
  local top=$1
  shift
  rm -rf "${build_dir:?}/$top"
  verilator --binary --timing -j "$jobs" -MAKEFLAGS OPT_FAST=-O0 --timescale 1ps/1ps \
    --x-initial unique --x-assign unique -Wno-INITIALDLY -Wno-ZERODLY +define+BENCH_RTL \
    --top-module compute_tile_tb --Mdir "$build_dir/$top" -o sim "$@" \
    "${design_sources[@]}" "$design_dir/tb/compute_tile_tb.sv" \
    >"$build_dir/$top.build.log" 2>&1
}

declare -A built
for top in compute_tile compute_tile_small; do
  if ! mapfile -t defines < <(geometry_defines "$top") || [ ${#defines[@]} -lt 4 ]; then
    built[$top]=0
    echo "BUILD FAIL $top (parameters not found in the RTL)"
    continue
  fi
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
  if [ "${built[$top]}" = 1 ]; then
    run_tests "$top" "$build_dir/$top/sim" "$build_dir/$top"
  else
    fail_tests "$top" "not built"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
