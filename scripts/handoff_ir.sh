#!/usr/bin/env bash
# Static IR drop per rail at both loads, for the hand-off
#
# scripts/handoff_ir.sh OUT, with the environment:
#   HANDOFF_ODB, HANDOFF_SPEF   the final database and its parasitics
#   HANDOFF_NETLIST             the final netlist, for a shift simulation if none is given
#   HANDOFF_SCAN_MAP            the final scan map
#   HANDOFF_CHECKS              the own checks' folder (build/checks/final): its shift
#                               simulation (shift/shift.vcd, scan_shift.log) gives the
#                               shift activity; without one, the simulation runs here
#   HANDOFF_SIGNOFF             sign-off's folder (build/signoff/dromore): its ir check
#                               gives the functional figure
#   HANDOFF_THREADS             OpenROAD threads (default 2)
#
# Writes OUT/summary.txt (both loads, each rail's worst drop and where), the drop maps
# OUT/ir-func.png and OUT/ir-shift.png, and the shift analysis in OUT/shift/. The
# functional figure is sign-off's own (its ir check at the peak functional load); if
# sign-off has not run, the summary says so and the map is missing. The last line is
# 'handoff_ir: PASS ...' when both loads are within 2.4% on both rails.

set -u
out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${HANDOFF_THREADS:-2}
checks=${HANDOFF_CHECKS:-build/checks/final}
signoff=${HANDOFF_SIGNOFF:-build/signoff/dromore}
limit=2.4
mkdir -p "$out/shift"
summary=$out/summary.txt
: > "$summary"
failed=0
# die size in um, from the floorplan settings
die=$(awk '/^export DIE_AREA/ {print $6, $7}' "$root/flow/config.mk")
[ -n "$die" ] || { echo "handoff_ir: FAIL no DIE_AREA in flow/config.mk"; exit 1; }

# functional load: sign-off's ir check
report=$signoff/report.json
if [ -f "$report" ] && [ -f "$signoff/ir/VDD.voltage.csv" ] && [ -f "$signoff/ir/VSS.voltage.csv" ]; then
  func_mw=$(python3 -c "import json,sys; r=json.load(open(sys.argv[1])); print('%.1f' % r['checks']['power']['figures']['power_mw']['value'])" "$report")
  odb_match=$(python3 -c "
import hashlib, json, sys
r = json.load(open(sys.argv[1]))
sums = [v for k, v in r.get('inputs', {}).items() if k.endswith('6_final.odb')]
h = hashlib.sha256()
with open(sys.argv[2], 'rb') as f:
    for block in iter(lambda: f.read(1 << 20), b''):
        h.update(block)
print('the same database' if sums and sums[0] == h.hexdigest() else 'NOT this database')
" "$report" "$HANDOFF_ODB")
  echo "functional load: ${func_mw} mW, sign-off's power check (peak functional window), from $report ($odb_match)" | tee -a "$summary"
  python3 "$root/scripts/shift_ir_map.py" VDD="$signoff/ir/VDD.voltage.csv" VSS="$signoff/ir/VSS.voltage.csv" \
    --die $die --png "$out/ir-func.png" --title "${HANDOFF_RUN:-} FUNCTIONAL PEAK LOAD ${func_mw} MW" > "$out/func_worst.txt" || failed=1
  while read -r line; do
    echo "  func $line" | tee -a "$summary"
    pct=$(echo "$line" | sed -E 's/.*\(([0-9.]+)%\).*/\1/')
    python3 -c "import sys; sys.exit(0 if float(sys.argv[1]) <= $limit else 1)" "$pct" || failed=1
  done < "$out/func_worst.txt"
  python3 -c "
import json, sys
r = json.load(open(sys.argv[1]))
for item in r['checks']['ir']['items']:
    print('  sign-off ir', item['name'], item['status'] + ':', item['text'])
" "$report" | tee -a "$summary"
else
  echo "functional load: no sign-off ir output under $signoff, so no functional figure" | tee -a "$summary"
  failed=1
fi

# shift load: the shift simulation's activity
vcd=$checks/shift/shift.vcd
log=$checks/scan_shift.log
if [ ! -f "$vcd" ] || [ ! -f "$log" ]; then
  echo "handoff_ir: no shift simulation under $checks, so it runs here"
  checks=$out/shift/sim
  mkdir -p "$checks"
  vcd=$checks/shift/shift.vcd
  log=$checks/scan_shift.log
  python3 "$root/scripts/scan_shift_sim.py" --netlist "$HANDOFF_NETLIST" --map "$HANDOFF_SCAN_MAP" \
    --out "$checks/shift" --vcd "$vcd" > "$log" 2>&1 || { echo "handoff_ir: FAIL the shift simulation failed, see $log"; exit 1; }
fi
from_ns=$(grep -oE "^ *shift_window_start_ns=[0-9.]+" "$log" | head -n 1 | cut -d= -f2)
to_ns=$(grep -oE "shift_window_end_ns=[0-9.]+" "$log" | head -n 1 | cut -d= -f2)
if [ -z "$from_ns" ] || [ -z "$to_ns" ]; then
  echo "handoff_ir: FAIL no shift window in $log"
  exit 1
fi
DROMORE_ODB=$HANDOFF_ODB DROMORE_SPEF=$HANDOFF_SPEF DROMORE_VCD=$vcd DROMORE_VCD_SCOPE=scan_shift_tb/dut \
  DROMORE_VCD_FROM_NS=$from_ns DROMORE_VCD_TO_NS=$to_ns DROMORE_WORK=$out/shift \
  openroad -exit -no_init -no_splash -threads "$threads" "$root/scripts/shift_ir.tcl" > "$out/shift/shift_ir.log" 2>&1
status=$?
verdict=$(grep -E "^shift_ir: (PASS|FAIL)" "$out/shift/shift_ir.log" | tail -n 1)
[ $status -eq 0 ] && [[ "$verdict" == *PASS* ]] || failed=1
shift_mw=$(grep -oE "^shift_ir: shift load [0-9.]+" "$out/shift/shift_ir.log" | awk '{print $4}')
echo "shift load: ${shift_mw:-?} mW, all 32 chains shifting the simulation's random data, four groups 2.5 ns apart at 100 MHz ($vcd, $from_ns to $to_ns ns)" | tee -a "$summary"
if [ -f "$out/shift/VDD.voltage.csv" ] && [ -f "$out/shift/VSS.voltage.csv" ]; then
  python3 "$root/scripts/shift_ir_map.py" VDD="$out/shift/VDD.voltage.csv" VSS="$out/shift/VSS.voltage.csv" \
    --die $die --png "$out/ir-shift.png" --title "${HANDOFF_RUN:-} SHIFT LOAD ${shift_mw} MW" | sed 's/^/  shift /' | tee -a "$summary"
fi
echo "  $verdict" | tee -a "$summary"

if [ $failed -eq 0 ]; then
  echo "handoff_ir: PASS both loads within $limit% per rail at the load (3% at 1.25 times)" | tee -a "$summary"
else
  echo "handoff_ir: FAIL a load is over $limit% or has no figure (see $summary)" | tee -a "$summary"
fi
exit $failed
