#!/usr/bin/env bash
# Project sign-off scripts

set -u
results=${FLOW_RESULTS:-build/flow/results/asap7/dromore/base}
work=${CHECK_WORK:-build/checks/final}
odb=$results/6_final.odb
netlist=$results/6_final.v
spef=$results/6_final.spef
scan_map=${SCAN_MAP:-build/flow/scan_map.json}
mkdir -p "$work"
summary=$work/summary.txt
: > "$summary"
failed=0

# Run one check, keep its log and take its verdict line, which begins with the label.
run_check() {
  local key=$1
  local label=$2
  shift 2
  echo "own checks: $key"
  "$@" > "$work/$key.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E "^$label:? (PASS|FAIL)" "$work/$key.log" | tail -n 1)
  if [ $status -ne 0 ] || [[ "$verdict" != "$label"*PASS* ]]; then
    [ -n "$verdict" ] || verdict="$key: FAIL exit status $status, no verdict line (see $work/$key.log)"
    failed=1
  fi
  echo "$verdict" | tee -a "$summary"
}

# check that the inputs exist
for file in "$odb" "$netlist" "$spef" "$scan_map"; do
  if [ ! -f "$file" ]; then
    echo "own checks: FAIL $file is missing" | tee -a "$summary"
    exit 1
  fi
done

# scan chains and stagger groups
run_check scan_balance scan_balance env DROMORE_ODB="$odb" DROMORE_SCAN_MAP="$scan_map" \
  openroad -exit -no_init -threads 4 scripts/check_scan.tcl
run_check scan_shift scan_shift python3 scripts/scan_shift_sim.py --netlist "$netlist" --map "$scan_map" \
  --out "$work/shift" --vcd "$work/shift/shift.vcd"

# reset from unknown state
run_check reset_xsim reset_xsim python3 scripts/reset_xsim.py "$netlist" --build "$work/reset_xsim"

# floorplan targets and cell mix
run_check floorplan "check floorplan" python3 scripts/check_floorplan.py "$odb" flow/config.mk flow/pins.tcl
run_check slvt "slvt share" python3 scripts/slvt_share.py "$odb"
run_check hold_buffer_area hold_buffer_area env DROMORE_ODB="$odb" \
  openroad -exit -no_init -threads 4 scripts/hold_buffer_area.tcl

# testability of the scoring logic
run_check testability testability python3 scripts/testability.py --netlist "$netlist" --out "$work/testability"

# shift load against the functional peak
# The simulation prints the window once at the start of a line; an indented copy
# inside its summary does not count, and any other count of lines fails the check.
window_from=$(grep -oE "^shift_window_start_ns=[0-9.]+" "$work/scan_shift.log" | cut -d= -f2)
window_to=$(grep -oE "^shift_window_start_ns=[0-9.]+, shift_window_end_ns=[0-9.]+" "$work/scan_shift.log" | sed 's/.*shift_window_end_ns=//')
if [ -z "$window_from" ] || [ -z "$window_to" ] || [ "$(echo "$window_from" | wc -l)" -ne 1 ] || [ "$(echo "$window_to" | wc -l)" -ne 1 ]; then
  echo "shift_load: FAIL the shift simulation gave no single activity window" | tee -a "$summary"
  failed=1
else
  run_check shift_load shift_load env DROMORE_ODB="$odb" DROMORE_SPEF="$spef" DROMORE_VCD="$work/shift/shift.vcd" \
    DROMORE_VCD_SCOPE=scan_shift_tb/dut DROMORE_VCD_FROM_NS="$window_from" DROMORE_VCD_TO_NS="$window_to" \
    DROMORE_WORK="$work/shift_load" openroad -exit -no_init -threads 4 scripts/shift_load.tcl
fi

echo "own checks: summary in $summary"
exit $failed
