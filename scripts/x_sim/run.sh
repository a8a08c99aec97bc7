#!/usr/bin/env bash
# Usage: run.sh [--case EDIT.sed] NETLIST OUTPUT_DIR CELL_MODELS [MACRO_MODELS...]
#        run.sh --rtl [--case EDIT.sed] OUTPUT_DIR CELL_MODELS SOURCES...
# Exit 0 pass, 1 fail, 2 could not run. With --case the sed edit is applied to a copy of the
# netlist, or of every source with --rtl, and the run passes only if the check then fails.
set -uo pipefail

rtl=0
case_file=
while [[ ${1:-} == --* ]]; do
  case $1 in
    --rtl) rtl=1; shift ;;
    --case) case_file=$2; shift 2 ;;
    *) echo "FAIL x-sim: unknown option $1"; exit 2 ;;
  esac
done

# The case edits the netlist alone, or every RTL source and model.
if [[ $rtl -eq 1 ]]; then
  out=$1
  cells=$2
  shift 2
  design=("$@")
  models=()
else
  out=$2
  cells=$3
  design=("$1")
  shift 3
  models=("$@")
fi
bench=scripts/x_sim/reset_x_tb.sv

for tool in iverilog vvp; do
  command -v $tool > /dev/null || { echo "FAIL x-sim: $tool not found"; exit 2; }
done
[[ ${#design[@]} -gt 0 ]] || { echo "FAIL x-sim: no design files"; exit 2; }
for file in "$cells" "$bench" "${design[@]}" "${models[@]}" $case_file; do
  [[ -s $file ]] || { echo "FAIL x-sim: missing $file"; exit 2; }
done
mkdir -p "$out"

# BAD INPUT
if [[ -n $case_file ]]; then
  name=$(basename "$case_file" .sed)
  rm -rf "$out/edited"
  mkdir -p "$out/edited"
  edited=()
  changed=0
  for file in "${design[@]}"; do
    copy=$out/edited/$(basename "$file")
    [[ -e $copy ]] && { echo "FAIL $name: two inputs named $(basename "$file")"; exit 2; }
    sed -f "$case_file" "$file" > "$copy" || { echo "FAIL $name: sed error"; exit 2; }
    cmp -s "$file" "$copy" || changed=1
    edited+=("$copy")
  done
  if [[ $changed -eq 0 ]]; then
    echo "FAIL $name: the edit matched nothing in ${design[*]}"
    exit 1
  fi
  if [[ $rtl -eq 1 ]]; then
    "$0" --rtl "$out/check" "$cells" "${edited[@]}" > "$out/check.log"
  else
    "$0" "${edited[0]}" "$out/check" "$cells" "${models[@]}" > "$out/check.log"
  fi
  status=$?
  if [[ $status -eq 1 ]]; then
    echo "PASS $name: $(grep -m1 '^FAIL' "$out/check.log")"
    exit 0
  fi
  echo "FAIL $name: x-sim exit $status on a bad input (see $out/check.log)"
  exit 1
fi

# COMPILE
# The netlist run with the kit's cell models is the one that counts, because the reset that
# matters is the one that was built. The RTL run is X-optimistic: an unknown if or case condition
# takes one branch and gives a known result. Icarus declines the kit's ifnone edge paths with a
# notice and ignores them, and it makes a few always_comb blocks sensitive to whole vectors.
if [[ $rtl -eq 1 ]]; then
  echo "x-sim: RTL, ${#design[@]} files"
else
  echo "x-sim: ${design[0]}"
fi
if ! iverilog -g2012 -o "$out/sim.vvp" -s reset_x_tb "$bench" "${design[@]}" "${models[@]}" "$cells" \
    > "$out/compile.log" 2>&1; then
  grep -v 'ifnone with an edge-sensitive path\|constant selects in always_\* processes' "$out/compile.log" \
    | head -20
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
