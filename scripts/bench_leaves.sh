#!/bin/bash
# Testbench runs at 64 tree leaves

set -uo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: scripts/bench_leaves.sh BUILD_FOLDER [RTL_FOLDER]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(mkdir -p "$1" && cd "$1" && pwd)
source_rtl=$(cd "${2:-$root/rtl}" && pwd)
leaves=64
jobs=${JOBS:-3}

# copy the RTL and set the top's default leaf count
echo "bench_leaves: copying $source_rtl to $build/rtl"
rm -rf "$build/rtl" "$build/obj"
cp -r "$source_rtl" "$build/rtl"
sed -i -E "s/^(\s*parameter int TREE_LEAVES = )[0-9]+$/\1$leaves/" "$build/rtl/dromore.sv"
if ! grep -Eq "^\s*parameter int TREE_LEAVES = $leaves$" "$build/rtl/dromore.sv"; then
  echo "bench_leaves: FAIL, no TREE_LEAVES default to set in rtl/dromore.sv"
  exit 1
fi
echo "bench_leaves: TREE_LEAVES set to $leaves in the copy of dromore.sv"

# model the kit's clock gate cell
# The kit's own model leaves its delayed_* nets undriven without timing checks, so Verilator
# gets the cell's Liberty function instead: a latch open while CLK is low, ANDed with CLK.
cat > "$build/cells.sv" <<'CELLS'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic state;
  always_latch if (!CLK) state = ENA | SE;
  assign GCLK = CLK & state;
endmodule
CELLS

# build the bench with the sign-off's Verilator options
# The cell and macro models come before the design files, as the sign-off includes them.
rtl_files=$(python3 -c 'import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(sys.argv[2] + name[len("rtl/"):])' "$root/design.json" "$build/rtl/")
bench_files=$(python3 -c 'import json, sys
for name in json.load(open(sys.argv[1]))["bench"]["files"]:
    print(sys.argv[2] + "/" + name)' "$root/design.json" "$root")
echo "bench_leaves: building in $build/obj"
start=$(date +%s)
if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique --Mdir "$build/obj" --prefix Vbench --top-module dromore_tb \
    -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -I"$root/tb" -I"$build/rtl" \
    "$build/cells.sv" "$build"/rtl/macro_models/*.sv $rtl_files $bench_files > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "bench_leaves: FAIL, build failed, see $build/build.log"
  exit 1
fi
echo "bench_leaves: built in $(( $(date +%s) - start )) s"

# run the turn test and runs that must hold at any leaf count
runs=("+test=turn" "+test=workload" "+test=latency" "+test=config" "+test=random +seed=1" "+test=random +seed=2")
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/run.$name.log"
  start=$(date +%s)
  (cd "$root" && "$build/obj/bench" +verilator+seed+1 $run +leaves=$leaves +period_ns=1.111) > "$log" 2>&1
  status=$?
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
  seconds=$(( $(date +%s) - start ))
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$log"; then
    echo "bench_leaves: $run +leaves=$leaves passed in $seconds s"
  else
    grep -E "^ERROR" "$log" | head -n 10
    echo "bench_leaves: $run +leaves=$leaves FAILED (exit $status, ${verdict:-no verdict}), see $log"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "bench_leaves: FAIL"
  exit 1
fi
echo "bench_leaves: PASS"
