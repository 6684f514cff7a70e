#!/bin/bash
# ----------------------------------------------------------------------------
# virus_writes.sh    Table writes inside the power virus window
# ----------------------------------------------------------------------------

# Usage: tools/virus_writes.sh [THREADS] [OUT_DIR] [PERIOD_NS] [DEFINE]
# PERIOD_NS is the core period of the grade, 1.0 by default. DEFINE
# (NAME=VALUE) selects a derivative's configuration of the RTL and the
# bench, LIF_DERIVATIVE_D=1 for D.
# Passes only when Poppy exits 0 and the log ends in BENCH PASS and
# VIRUS WRITES PASS.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

threads=${1:-8}
out=${2:-build/virus}
period=${3:-1.0}
defines=()
if [ -n "${4:-}" ]; then
  defines=(-D "$4")
fi
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

if ! command -v poppy >/dev/null 2>&1; then
  echo "virus writes: poppy not found"
  echo "VIRUS WRITES FAIL"
  exit 1
fi

# The RTL's clock gate is the kit's LVT cell, which the kit models only as
# its RVT twin
sed "s/_ASAP7_75t_R\b/_ASAP7_75t_L/g" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/seq_L.v"
# Tie cells of the revision field come from the kit's models
{
  echo "$out/seq_L.v"
  ls "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_*.v
  grep -v '^[[:space:]]*#' macros/files.f
  grep -v '^[[:space:]]*#' rtl/files.f
  echo tb/lif_ref_model.sv
  echo tb/lif_tb.sv
  echo tests/virus/lif_virus_writes.sv
} > "$out/files.f"

poppy sim --threads "$threads" --build-threads "$threads" -f "$out/files.f" "${defines[@]}" \
  --top lif_virus_writes +test=virus "+period_ns=$period" > "$out/virus.log" 2>&1
status=$?
grep -E '^(FIGURE|ERROR|BENCH|VIRUS)' "$out/virus.log"
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$out/virus.log" \
   || ! grep -q '^VIRUS WRITES PASS' "$out/virus.log"; then
  echo "virus writes: failed, see $out/virus.log"
  exit 1
fi
exit 0
