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
bench=scripts/x_sim/reset_x_tb.sv

for tool in iverilog vvp; do
  command -v $tool > /dev/null || { echo "FAIL x-sim: $tool not found"; exit 2; }
done
for file in "$netlist" "$cells" "$bench" "$@" $case_file; do
  [[ -s $file ]] || { echo "FAIL x-sim: missing $file"; exit 2; }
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
  echo "FAIL $name: x-sim exit $status on a bad input (see $out/check.log)"
  exit 1
fi

# COMPILE
# Run on the synthesized netlist with the kit's cell models rather than on the RTL, because the
# reset that matters is the one that was built. Icarus declines the kit's ifnone edge paths with
# a notice and ignores them.
echo "x-sim: $netlist"
if ! iverilog -g2012 -o "$out/sim.vvp" -s reset_x_tb "$bench" "$netlist" "$@" "$cells" \
    > "$out/compile.log" 2>&1; then
  grep -v 'ifnone with an edge-sensitive path' "$out/compile.log" | head -20
  echo "FAIL x-sim: compile errors (see $out/compile.log)"
  exit 2
fi

# RUN
timeout 1200 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
status=$?
grep -E '^(FAIL|checked|tx_link_ready|not checked|X-SIM)' "$out/sim.log"
if [[ $status -ne 0 ]]; then
  echo "FAIL x-sim: simulator exit $status (see $out/sim.log)"
  exit 2
fi
grep -q '^X-SIM PASS' "$out/sim.log" && exit 0
grep -q '^X-SIM FAIL' "$out/sim.log" && exit 1
echo "FAIL x-sim: no verdict (see $out/sim.log)"
exit 2
