#!/usr/bin/env bash
# Usage: run.sh [--case PLUSARGS_FILE] OUTPUT_DIR PLUSARGS SOURCES...
# Exit 0 pass, 1 fail, 2 could not run. With --case the bench takes its plusargs from the file,
# and the run passes only if the check then fails.
set -uo pipefail

case_file=
if [[ ${1:-} == --case ]]; then
  case_file=$2
  shift 2
fi
out=$1
plusargs=$2
shift 2
bench=scripts/latency/lane_to_queue_tb.sv

for tool in iverilog vvp; do
  command -v $tool > /dev/null || { echo "FAIL latency: $tool not found"; exit 2; }
done
for file in "$bench" "$@" $case_file; do
  [[ -s $file ]] || { echo "FAIL latency: missing $file"; exit 2; }
done
mkdir -p "$out"

# BAD INPUT
if [[ -n $case_file ]]; then
  name=$(basename "$case_file" .args)
  "$0" "$out/check" "$(grep -v '^#' "$case_file" | tr '\n' ' ')" "$@" > "$out/check.log"
  status=$?
  if [[ $status -eq 1 ]]; then
    echo "PASS $name: $(grep -m1 '^FAIL' "$out/check.log")"
    exit 0
  fi
  echo "FAIL $name: latency exit $status on a bad input (see $out/check.log)"
  exit 1
fi

# COMPILE
# The RTL runs here, with the kit's models only for the cells that it instantiates by name.
echo "latency: RTL with $plusargs"
if ! iverilog -g2012 -o "$out/sim.vvp" -s lane_to_queue_tb "$bench" "$@" > "$out/compile.log" 2>&1; then
  grep -v 'ifnone with an edge-sensitive path\|constant selects in always_\* processes' "$out/compile.log" | head -20
  echo "FAIL latency: compile errors (see $out/compile.log)"
  exit 2
fi

# RUN
timeout 900 vvp -n "$out/sim.vvp" $plusargs > "$out/sim.log" 2>&1
status=$?
grep -E '^(FAIL|link|lane pin|phase|FIGURE|LATENCY)' "$out/sim.log"
if [[ $status -ne 0 ]]; then
  echo "FAIL latency: simulator exit $status (see $out/sim.log)"
  exit 2
fi
grep -q '^LATENCY PASS' "$out/sim.log" && exit 0
grep -q '^LATENCY FAIL' "$out/sim.log" && exit 1
echo "FAIL latency: no verdict (see $out/sim.log)"
exit 2
