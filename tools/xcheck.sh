#!/bin/sh
# ------------------------------------------------------------------
# xcheck.sh    Four-state reset check of the control outputs
# ------------------------------------------------------------------

# Usage: tools/xcheck.sh [--period NS] [--define NAME=VALUE] [--out DIR]
#                        [NETLIST | -f RTL_FILE_LIST]
# NS is the core period of the grade, 1.0 by default. A define selects a
# derivative's configuration of the RTL; DIR defaults to build/xcheck.
# Passes only when Poppy exits 0 and the bench prints XCHECK PASS.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
out=build/xcheck
defines=

if ! command -v poppy >/dev/null 2>&1; then
  echo "xcheck: poppy not found"
  echo "XCHECK FAIL"
  exit 1
fi

rtl_list=rtl/files.f
netlist=
period=1.0
while [ $# -gt 0 ]; do
  case "$1" in
    --period) period=$2; shift 2 ;;
    --define) defines="$defines -D $2"; shift 2 ;;
    --out)    out=$2; shift 2 ;;
    *)        break ;;
  esac
done
mkdir -p "$out"
list="$out/files.f"
case "${1:-}" in
  -f) rtl_list=$2 ;;
  "") ;;
  *)  netlist=$1 ;;
esac

: > "$list"
if [ -z "$netlist" ]; then
  # The RTL's clock gate is the kit's LVT cell, which the kit models only
  # as its RVT twin
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_L/g" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/seq_L.v"
  echo "$out/seq_L.v" >> "$list"
  # Tie cells of the revision field
  ls "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_*.v >> "$list"
  grep -v '^[[:space:]]*#' macros/files.f >> "$list"
  grep -v '^[[:space:]]*#' "$rtl_list" >> "$list"
else
  if [ ! -f "$netlist" ]; then
    echo "xcheck: no netlist $netlist"
    echo "XCHECK FAIL"
    exit 1
  fi
  # The kit models its regular-threshold cells only; the low and super-low
  # threshold cells behave alike, so they are modelled by renamed copies.
  for model in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
    echo "$model" >> "$list"
    base=$(basename "$model" .v)
    for flavour in L SL; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$out/${base}_$flavour.v"
      echo "$out/${base}_$flavour.v" >> "$list"
    done
  done
  grep -v '^[[:space:]]*#' macros/files.f >> "$list"
  echo "$netlist" >> "$list"
fi
echo tests/xcheck/xcheck_tb.sv >> "$list"

# shellcheck disable=SC2086
poppy sim -f "$list" $defines --top xcheck_tb -nospecify "+period_ns=$period" > "$out/xcheck.log" 2>&1
status=$?
grep '^XCHECK' "$out/xcheck.log"
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/xcheck.log"; then
  echo "xcheck: failed, see $out/xcheck.log"
  exit 1
fi
exit 0
