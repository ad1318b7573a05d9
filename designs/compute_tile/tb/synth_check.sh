#!/usr/bin/env bash
# =============================================================================
# synth_check.sh
# Generic synthesis of both compute tile tops
# =============================================================================

set -u

design_dir=$(cd "$(dirname "$0")/.." && pwd)
repo_dir=$(cd "$design_dir/../.." && pwd)
build_dir=${SYNTH_BUILD_DIR:-$repo_dir/build/compute_tile/synth_check}
status=0

if ! command -v yosys >/dev/null 2>&1; then
  echo "yosys not found"
  exit 1
fi
mkdir -p "$build_dir" || exit 1

# The SRAM and the three fixed cells are read as black boxes only
blackboxes=(
  "$design_dir/models/fakeram7_256x32.sv"
  "$design_dir/tb/BUFx4_ASAP7_75t_R.sv"
  "$design_dir/tb/INVx2_ASAP7_75t_R.sv"
  "$design_dir/tb/AO22x2_ASAP7_75t_R.sv"
)

for top in compute_tile compute_tile_small; do
  log=$build_dir/$top.log
  yosys -q -l "$log" -p "
    read_verilog -sv -lib ${blackboxes[*]}
    read_slang --top $top $(echo "$design_dir"/rtl/*.sv)
    synth -top $top
    tee -o $build_dir/$top.stat stat
  " >/dev/null 2>&1
  cells=$(awk '/^ +[0-9]+ +cells$/ { print $1; exit }' "$build_dir/$top.stat" 2>/dev/null)
  srams=$(awk '$2 == "fakeram7_256x32" { print $1; exit }' "$build_dir/$top.stat" 2>/dev/null)
  if [ -z "$cells" ] || [ -z "$srams" ]; then
    echo "FAIL $top (see $log)"
    status=1
  else
    echo "PASS $top: $cells cells, $srams fakeram7_256x32"
  fi
done

exit $status
