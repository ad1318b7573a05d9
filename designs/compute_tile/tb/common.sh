# =============================================================================
# common.sh
# Geometry, start states and runs for the bench scripts
# =============================================================================
# Sourced by run.sh and gates.sh, which set design_dir and count passed and
# failed.

tests=(func div reset_array reset_bus reset_cfg first_access busy_start late_start status_busy
       reset_start settings_held phase reset_done)
[ -n "${BENCH_TESTS:-}" ] && read -r -a tests <<< "$BENCH_TESTS"

# -----------------------------------------------------------------------------
# Start states
# -----------------------------------------------------------------------------

# Registers, memories and testbench variables all start from the same state
declare -A start_args=(
  [zeros]="+verilator+rand+reset+0"
  [ones]="+verilator+rand+reset+1"
  [seed1]="+verilator+rand+reset+2 +verilator+seed+1"
  [seed2]="+verilator+rand+reset+2 +verilator+seed+2"
  [seed3]="+verilator+rand+reset+2 +verilator+seed+3"
)
starts=(zeros ones seed1 seed2 seed3)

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

geometry_defines() {
  local top=$1 name value
  for name in ROWS COLS BANKS ACC_W; do
    case $top in
      compute_tile)       value=$(default_of "$name") ;;
      compute_tile_small) value=$(override_of "$name") ;;
      *)                  return 1 ;;
    esac
    [ -n "$value" ] || return 1
    printf '+define+TILE_%s=%s\n' "$name" "$value"
  done
  [ "$top" = compute_tile_small ] && echo "+define+SMALL_TILE"
  return 0
}

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Every test from every start state, one log each
run_tests() {
  local label=$1 sim=$2 log_base=$3 test state log start status seconds verdict figure
  for test in "${tests[@]}"; do
    for state in "${starts[@]}"; do
      log=$log_base.$test.$state.log
      start=$EPOCHREALTIME
      # shellcheck disable=SC2086
      timeout "${BENCH_TIMEOUT:-120}" "$sim" +test="$test" ${start_args[$state]} +verilator+error+limit+1000 >"$log" 2>&1
      status=$?
      seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.2f", b - a }')
      verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
      figure=$(grep -E '^FIGURE ' "$log" | tr '\n' ' ')
      if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
        printf 'PASS %-18s %-13s %-6s %6.2f s %s\n' "$label" "$test" "$state" "$seconds" "$figure"
        passed=$((passed + 1))
      else
        printf 'FAIL %-18s %-13s %-6s %6.2f s exit %d, %s\n' "$label" "$test" "$state" "$seconds" "$status" \
          "${verdict:-no verdict}"
        failed=$((failed + 1))
      fi
    done
  done
}

fail_tests() {
  local label=$1 reason=$2 test state
  for test in "${tests[@]}"; do
    for state in "${starts[@]}"; do
      echo "FAIL $label $test $state ($reason)"
      failed=$((failed + 1))
    done
  done
}
