#!/bin/bash
# ----------------------------------------------------------------------------
# scan_shift.sh    Scan shift simulation of a laid-out netlist
# ----------------------------------------------------------------------------

# Usage: tools/scan_shift.sh NETLIST CHAIN_REPORT [OUT_DIR]
set -euo pipefail

netlist=$1
report=$2
out=${3:-build/scan}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

for input in "$netlist" "$report"; do
  [ -s "$input" ] || { echo "SCAN FAIL: $input is missing"; exit 1; }
done
mkdir -p "$out"

# The kit models only the RVT flavour; the other flavours share its logic
for flavor in L SL; do
  for model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model"
  done > "$out/cells_$flavor.v"
done

# Physical cells carry no logic
grep -ohE '\b(TAPCELL|FILLER|FILLERxp5|DECAPx[0-9]+)_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u |
  awk '{ printf "module %s;\nendmodule\n", $1 }' > "$out/physical.v"

{
  ls "$cells"/asap7sc7p5t_*_RVT_TT_*.v
  echo "$out/physical.v"
  echo "$out/cells_L.v"
  echo "$out/cells_SL.v"
  ls macros/*.sv
  echo "$netlist"
  echo tests/scan/lif_scan_tb.sv
} > "$out/files.f"

lengths=$(awk '$1 ~ /^[0-9]+$/ { printf "+length%d=%d ", $1, $3 }' "$report")
[ "$(echo "$lengths" | wc -w)" -eq 8 ] || { echo "SCAN FAIL: $report does not give 8 chains"; exit 1; }

poppy sim -nospecify --threads 8 --top lif_scan_tb -f "$out/files.f" $lengths > "$out/scan.log" 2>&1 || true
grep -E '^(chain|SCAN)' "$out/scan.log" || tail -20 "$out/scan.log"
grep -q '^SCAN PASS' "$out/scan.log"
