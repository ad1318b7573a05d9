#!/usr/bin/env bash
# =============================================================================
# rdc_check.sh
# Reset-domain crossings of both synthesized compute tile tops
# =============================================================================
# Usage: rdc_check.sh [RTL_DIR [CROSSINGS.tsv]]

set -u

design_dir=$(cd "$(dirname "$0")/.." && pwd)
repo_dir=$(cd "$design_dir/../.." && pwd)
rtl_dir=${1:-$design_dir/rtl}
crossings=${2:-$design_dir/rdc_crossings.tsv}
build_dir=${RDC_BUILD_DIR:-$repo_dir/build/compute_tile/rdc}

for tool in yosys tclsh; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "rdc_check: $tool not found"
    exit 1
  fi
done
if ! ls "$rtl_dir"/*.sv >/dev/null 2>&1; then
  echo "rdc_check: no RTL in $rtl_dir"
  exit 1
fi
mkdir -p "$build_dir" || exit 1

# The clock mux cells are read with their models so that the divided clock
# traces back to clk_array. The SRAM stays a black box, whose inputs are
# checked as endpoints.
netlists=()
for top in compute_tile compute_tile_small; do
  prefix=
  [ "$top" = compute_tile_small ] && prefix=u_tile.
  netlist=$build_dir/$top.blif
  rm -f "$netlist"
  if ! yosys -q -l "$build_dir/$top.log" -p "
      read_verilog -sv -lib $design_dir/models/fakeram7_256x32.sv
      read_slang --top $top $(echo "$rtl_dir"/*.sv) $(echo "$design_dir"/tb/*_ASAP7_75t_R.sv)
      synth -flatten -top $top
      write_blif -icells -conn -cname -blackbox $netlist
    " >/dev/null 2>&1 || [ ! -s "$netlist" ]; then
    echo "rdc_check: synthesis of $top failed (see $build_dir/$top.log)"
    exit 1
  fi
  netlists+=("$top=$netlist:$prefix")
done

tclsh "$design_dir/tb/rdc_check.tcl" "$crossings" "${netlists[@]}"
