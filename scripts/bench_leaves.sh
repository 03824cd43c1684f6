#!/bin/bash
# Testbench runs at 48 and 64 tree leaves

set -uo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: scripts/bench_leaves.sh BUILD_FOLDER [RTL_FOLDER]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(mkdir -p "$1" && cd "$1" && pwd)
source_rtl=$(cd "${2:-$root/rtl}" && pwd)
jobs=${JOBS:-3}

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

# list the design and bench files as the sign-off does
rtl_names=$(python3 -c 'import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name[len("rtl/"):])' "$root/design.json")
bench_files=$(python3 -c 'import json, sys
for name in json.load(open(sys.argv[1]))["bench"]["files"]:
    print(sys.argv[2] + "/" + name)' "$root/design.json" "$root")

# the turn test and runs that must hold at any leaf count
runs=("+test=turn" "+test=workload" "+test=latency" "+test=config" "+test=random +seed=1" "+test=random +seed=2")
failed=0
for leaves in 48 64; do
  work="$build/leaves-$leaves"
  mkdir -p "$work"

  # copy the RTL and set the top's default leaf count
  echo "bench_leaves: copying $source_rtl to $work/rtl"
  rm -rf "$work/rtl" "$work/obj"
  cp -r "$source_rtl" "$work/rtl"
  sed -i -E "s/^(\s*parameter int TREE_LEAVES = )[0-9]+$/\1$leaves/" "$work/rtl/dromore.sv"
  if ! grep -Eq "^\s*parameter int TREE_LEAVES = $leaves$" "$work/rtl/dromore.sv"; then
    echo "bench_leaves: FAIL at $leaves leaves, no TREE_LEAVES default to set in rtl/dromore.sv"
    failed=1
    continue
  fi
  echo "bench_leaves: TREE_LEAVES set to $leaves in the copy of dromore.sv"

  # build the bench with the sign-off's Verilator options
  # The cell and macro models come before the design files, as the sign-off includes them.
  rtl_files=$(for name in $rtl_names; do echo "$work/rtl/$name"; done)
  echo "bench_leaves: building in $work/obj"
  start=$(date +%s)
  if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
      --x-initial unique --x-assign unique --Mdir "$work/obj" --prefix Vbench --top-module dromore_tb \
      -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -I"$root/tb" -I"$work/rtl" \
      "$build/cells.sv" "$work"/rtl/macro_models/*.sv $rtl_files $bench_files > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    echo "bench_leaves: FAIL at $leaves leaves, build failed, see $work/build.log"
    failed=1
    continue
  fi
  echo "bench_leaves: built for $leaves leaves in $(( $(date +%s) - start )) s"

  # run each test at this leaf count
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
    log="$work/run.$name.log"
    start=$(date +%s)
    (cd "$root" && "$work/obj/bench" +verilator+seed+1 $run +leaves=$leaves +period_ns=1.111) > "$log" 2>&1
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
done

if [ $failed -ne 0 ]; then
  echo "bench_leaves: FAIL"
  exit 1
fi
echo "bench_leaves: PASS"
