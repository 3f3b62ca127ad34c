#!/bin/bash
# Scan shift simulation of one slice netlist: run.sh NETLIST CHAIN_REPORT OUT_DIR
set -euo pipefail
netlist=$1
report=$2
out=$3
mkdir -p "$out"

for file in "$netlist" "$report"; do
  [ -s "$file" ] || { echo "SCAN FAIL $file is missing"; exit 1; }
done
plusargs=()
for chain in 0 1; do
  line=$(grep "^chain $chain " "$report") || { echo "SCAN FAIL chain $chain is not in $report"; exit 1; }
  length=$(sed -n 's/.* length \([0-9]*\) .*/\1/p' <<< "$line")
  polarity=$(sed -n 's/.* polarity \([a-z-]*\) .*/\1/p' <<< "$line")
  case $polarity in
    inverting) invert=1 ;;
    non-inverting) invert=0 ;;
    *) echo "SCAN FAIL chain $chain has no polarity in $report"; exit 1 ;;
  esac
  [ -n "$length" ] || { echo "SCAN FAIL chain $chain has no length in $report"; exit 1; }
  plusargs+=("+length$chain=$length" "+invert$chain=$invert")
done

NETLIST=$netlist MODEL=$out/model.v yosys -q -c scripts/scan_shift/model.tcl > "$out/model.log" 2>&1 ||
  { tail -20 "$out/model.log"; echo "SCAN FAIL model"; exit 1; }
iverilog -g2005 -o "$out/scan_shift.vvp" -s scan_shift_tb scripts/scan_shift/scan_shift_tb.v "$out/model.v" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "SCAN FAIL compile"; exit 1; }
vvp -n "$out/scan_shift.vvp" "${plusargs[@]}" | tee "$out/scan_shift.log"
grep -qx "SCAN PASS" "$out/scan_shift.log" && ! grep -q "^SCAN FAIL" "$out/scan_shift.log"
