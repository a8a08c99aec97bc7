#!/usr/bin/env bash
# Usage: run.sh [--case EDIT.sed] NETLIST OUTPUT_DIR CELL_MODELS [MACRO_MODELS...]
# Exit 0 pass, 1 fail, 2 could not run. With --case the sed edit is applied to a copy of the
# netlist, and the run passes only if the check then fails.
set -uo pipefail

case_file=
if [[ ${1:-} == --case ]]; then
  case_file=$2
  shift 2
fi
netlist=$1
out=$2
cells=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
export ASAP7_LEF=${ASAP7_LEF:-/opt/orfs/flow/platforms/asap7/lef}

for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || { echo "FAIL scan-shift: $tool not found"; exit 2; }
done
for file in "$netlist" "$cells" "$@" $case_file; do
  [[ -s $file ]] || { echo "FAIL scan-shift: missing $file"; exit 2; }
done
mkdir -p "$out"

# BAD INPUT
if [[ -n $case_file ]]; then
  name=$(basename "$case_file" .sed)
  sed -f "$case_file" "$netlist" > "$out/netlist.v" || { echo "FAIL $name: sed error"; exit 2; }
  if cmp -s "$netlist" "$out/netlist.v"; then
    echo "FAIL $name: the edit matched nothing in $netlist"
    exit 1
  fi
  "$0" "$out/netlist.v" "$out/check" "$cells" "$@" > "$out/check.log"
  status=$?
  if [[ $status -eq 1 ]]; then
    echo "PASS $name: $(grep -m1 '^FAIL' "$out/check.log")"
    exit 0
  fi
  echo "FAIL $name: scan-shift exit $status on a bad input (see $out/check.log)"
  exit 1
fi

# TRACE
echo "scan-shift: $netlist"
SCAN_NETLIST=$netlist SCAN_OUT=$out openroad -no_init -exit "$here/trace_chains.tcl" > "$out/trace.log" 2>&1
status=$?
grep -E '^(FAIL|chain|scan flops|TRACE)' "$out/trace.log"
if grep -q '^TRACE FAIL' "$out/trace.log"; then
  exit 1
fi
if [[ $status -ne 0 ]] || ! grep -q '^TRACE PASS' "$out/trace.log"; then
  grep -E '^\[ERROR|^Error' "$out/trace.log" | head -5
  echo "FAIL scan-shift: chain trace did not finish (see $out/trace.log)"
  exit 2
fi

# COMPILE
# Icarus declines the kit's ifnone edge paths with a notice and ignores them.
if ! iverilog -g2012 -I "$out" -o "$out/sim.vvp" -s scan_shift_tb "$here/scan_shift_tb.sv" "$netlist" \
    "$@" "$cells" > "$out/compile.log" 2>&1; then
  grep -v 'ifnone with an edge-sensitive path' "$out/compile.log" | head -20
  echo "FAIL scan-shift: compile errors (see $out/compile.log)"
  exit 2
fi

# SHIFT
timeout 1800 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
status=$?
grep -E '^(FAIL|chain|SCAN SHIFT)' "$out/sim.log"
if [[ $status -ne 0 ]]; then
  echo "FAIL scan-shift: simulator exit $status (see $out/sim.log)"
  exit 2
fi
grep -q '^SCAN SHIFT PASS' "$out/sim.log" && exit 0
grep -q '^SCAN SHIFT FAIL' "$out/sim.log" && exit 1
echo "FAIL scan-shift: no verdict (see $out/sim.log)"
exit 2
