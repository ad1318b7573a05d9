#!/usr/bin/env bash
# =============================================================================
# gates.sh
# Run the testbench on gate netlists of the tile
# =============================================================================
# Usage: gates.sh [TOP [NETLIST.v|DATABASE.odb ...]]

set -u

design_dir=$(cd "$(dirname "$0")/.." && pwd)
repo_dir=$(cd "$design_dir/../.." && pwd)
top=${1:-compute_tile_small}
shift $(($# > 0 ? 1 : 0))
jobs=${BENCH_JOBS:-4}

# A routed netlist of the full tile runs about ten times slower than its
# synthesized one, and reset_done alone takes longer there than the 120 s
# allowed an RTL test.
export BENCH_TIMEOUT=${BENCH_TIMEOUT:-600}
build_dir=${GATES_BUILD_DIR:-$repo_dir/build/compute_tile/gates}/$top

# shellcheck source=common.sh
source "$design_dir/tb/common.sh"

case $top in
  compute_tile_small) variant=small ;;
  compute_tile)       variant=full ;;
  *)                  echo "gates.sh: unknown top $top"; echo "0 passed, 1 failed"; exit 1 ;;
esac
results=$repo_dir/build/compute_tile/$variant/results/asap7/$top/base
inputs=("$@")
[ ${#inputs[@]} -gt 0 ] || inputs=("$results/1_2_yosys.v" "$results/6_final.odb")

passed=0
failed=0

stop() {
  echo "gates.sh: $1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in verilator yosys openroad; do
  command -v $tool >/dev/null 2>&1 || stop "$tool not found"
done
for input in "${inputs[@]}"; do
  [ -f "$input" ] || stop "no file $input"
done
mkdir -p "$build_dir" || exit 1

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# Every flavour of the kit's typical-corner Liberty, read for its functions
kit=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
liberty=()
for vt in RVT LVT SLVT; do
  liberty+=(
    "$kit/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz"
    "$kit/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
    "$kit/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz"
    "$kit/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib"
    "$kit/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz"
  )
done
for file in "${liberty[@]}"; do
  [ -f "$file" ] || stop "no Liberty file $file"
done

# Clock gates have no function in the kit's Liberty and are skipped; a
# netlist that uses one then fails to build.
cells=$build_dir/cells.v
reads=$(printf 'read_liberty -ignore_miss_func %s; ' "${liberty[@]}")
yosys -q -l "$build_dir/cells.log" -p "$reads write_verilog -noattr $cells" >/dev/null 2>&1 ||
  stop "cell models not written (see $build_dir/cells.log)"

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

mapfile -t defines < <(geometry_defines "$top")
[ ${#defines[@]} -ge 4 ] || stop "parameters of $top not found in the RTL"
sram_model=$design_dir/models/fakeram7_256x32.sv

for input in "${inputs[@]}"; do
  name=$(basename "$input")
  work=$build_dir/$name
  rm -rf "${work:?}"
  mkdir -p "$work" || exit 1

  # A routed database is simulated through its own flat netlist
  netlist=$input
  if [ "${input##*.}" = odb ]; then
    netlist=$work/flat.v
    if ! FLAT_DB=$input FLAT_OUT=$work openroad -no_splash -exit "$design_dir/tb/flat_netlist.tcl" \
        >"$work/flat.log" 2>&1 || [ ! -s "$netlist" ]; then
      fail_tests "$name" "no flat netlist, see $work/flat.log"
      continue
    fi
  fi

  # Fill, decap and tap cells have no Liberty function, so an instance
  # with no connections gets an empty model.
  physical=$work/physical.v
  grep -E '\(\);$' "$netlist" | awk '{ print $1 }' | sort -u | while read -r cell; do
    grep -q "^module $cell(" "$cells" || echo "module $cell (); endmodule"
  done >"$physical"

  # A net that is read but has no driver would simulate as a constant. The
  # check runs flattened, because a module output that nothing reads may
  # be left undriven where the flow removed the logic behind it.
  if ! yosys -q -l "$work/check.log" -p "read_verilog -lib $cells $physical; read_verilog -sv -lib $sram_model;
      read_verilog $netlist; hierarchy -check -top $top; flatten; check -assert" >/dev/null 2>&1; then
    undriven=$(grep -c 'has no driver' "$work/check.log")
    fail_tests "$name" "netlist check failed, $undriven nets read with no driver, see $work/check.log"
    continue
  fi

  # Cells whose outputs the netlist leaves open are normal, so PINMISSING is
  # waived here and only here.
  echo "BUILD $name ${defines[*]}"
  if ! verilator --binary --timing -j "$jobs" --timescale 1ps/1ps \
      --x-initial unique --x-assign unique -Wno-INITIALDLY -Wno-ZERODLY -Wno-PINMISSING \
      --top-module compute_tile_tb --Mdir "$work/obj" -o sim "${defines[@]}" \
      "$netlist" "$cells" "$physical" "$sram_model" "$design_dir/tb/compute_tile_tb.sv" \
      >"$work/build.log" 2>&1; then
    fail_tests "$name" "not built, see $work/build.log"
    continue
  fi

  run_tests "$name" "$work/obj/sim" "$work/run"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
