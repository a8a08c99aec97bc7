#!/usr/bin/env bash
# Runs each case of tests/cases against its check, which must report FAIL and
# exit non-zero. Usage: expect_failures.sh "ORFS MAKE COMMAND" [HANDOFF_DIR]
# With a hand-off folder, only the cases of the hand-off checks run, on the
# views in that folder.
set -uo pipefail

orfs=$1
handoff=${2:-}
passed=0
failed=0
mkdir -p build/flow/cases

# HAND-OFF CASES
# Each case script writes a spoiled copy of a hand-off file and prints what
# the check must name in a FAIL line, so that a failure for another reason
# does not count.
if [[ -n $handoff ]]; then
  for case in tests/cases/handoff_sdc_*.tcl tests/cases/model_timing_*.tcl tests/cases/model_margin_*.tcl; do
    name=$(basename "$case" .tcl)
    log=build/flow/cases/$name.log
    orfs_check=(RUN_LOG_NAME_STEM="case_$name" HANDOFF_DIR="$(realpath "$handoff")" HANDOFF_CORNER=slow)
    case $name in
      handoff_sdc_*)
        view=$handoff/cni_rx_func_slow.sdc
        spoiled=$PWD/build/flow/cases/$name.sdc
        check=($orfs run RUN_SCRIPT="$PWD/scripts/check_handoff_sdc.tcl" CHECK_SDC="$spoiled" HANDOFF_MODE=func
          "${orfs_check[@]}") ;;
      model_timing_*)
        view=$handoff/cni_rx_slow.lib
        spoiled=$PWD/build/flow/cases/$name.lib
        check=($orfs run RUN_SCRIPT="$PWD/scripts/check_model_timing.tcl" CHECK_MODEL="$spoiled" "${orfs_check[@]}") ;;
      model_margin_*)
        view=$handoff/check/model_margins_slow.txt
        spoiled=$PWD/build/flow/cases/$name.txt
        check=(tclsh scripts/model_margin.tcl "$handoff/check/cni_rx_slow_nominal.lib" "$spoiled"
          "build/flow/cases/$name.lib") ;;
    esac
    if ! expected=$(tclsh "$case" "$view" "$spoiled" 2> "$log"); then
      echo "FAIL $name: the case could not be made from $view (see $log)"
      failed=$((failed + 1))
      continue
    fi
    if "${check[@]}" > "$log" 2>&1; then
      echo "FAIL $name: the check passed on a bad input"
      failed=$((failed + 1))
    elif grep -q "^FAIL .*$expected" "$log"; then
      echo "PASS $name: $(grep -m1 "^FAIL .*$expected" "$log")"
      passed=$((passed + 1))
    else
      echo "FAIL $name: the check did not report '$expected' (see $log)"
      failed=$((failed + 1))
    fi
  done
  echo "$passed passed, $failed failed"
  [[ $failed -eq 0 ]]
  exit
fi

for case in tests/cases/*.tcl; do
  name=$(basename "$case" .tcl)
  case $name in
    constraints_*) script=check_constraints.tcl ;;
    floorplan_*) script=check_floorplan.tcl ;;
    handoff_sdc_* | model_timing_* | model_margin_*) continue ;;
    *) echo "no check for $case"; failed=$((failed + 1)); continue ;;
  esac
  log=build/flow/cases/$name.log
  if $orfs run RUN_SCRIPT="$PWD/scripts/$script" RUN_LOG_NAME_STEM="case_$name" \
      CHECK_CASE="$PWD/$case" CHECK_MODE=func > "$log" 2>&1; then
    echo "FAIL $name: the check passed on a bad input"
    failed=$((failed + 1))
  elif grep -q '^FAIL ' "$log"; then
    echo "PASS $name: $(grep -m1 '^FAIL ' "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the check stopped without a verdict (see $log)"
    failed=$((failed + 1))
  fi
done

# Each model case is a folder of Liberty models named cni_rx_CORNER.lib.
for case in tests/cases/models_*/; do
  name=$(basename "$case")
  log=build/flow/cases/$name.log
  models=()
  for model in "$case"cni_rx_*.lib; do
    corner=$(basename "$model" .lib)
    models+=("${corner#cni_rx_}=$model")
  done
  if tclsh scripts/check_models.tcl "${models[@]}" > "$log" 2>&1; then
    echo "FAIL $name: the check passed on a bad input"
    failed=$((failed + 1))
  elif grep -q '^FAIL ' "$log"; then
    echo "PASS $name: $(grep -m1 '^FAIL ' "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the check stopped without a verdict (see $log)"
    failed=$((failed + 1))
  fi
done

# Each DEF split case is rewritten in a copy, since the script works in place.
for case in tests/cases/def_split_*.def; do
  name=$(basename "$case" .def)
  log=build/flow/cases/$name.log
  cp "$case" "build/flow/cases/$name.def"
  if python3 scripts/def_split_short_ends.py "build/flow/cases/$name.def" \
      "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef" > "$log" 2>&1; then
    echo "FAIL $name: the check passed on a bad input"
    failed=$((failed + 1))
  elif grep -q '^FAIL ' "$log"; then
    echo "PASS $name: $(grep -m1 '^FAIL ' "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the check stopped without a verdict (see $log)"
    failed=$((failed + 1))
  fi
done

# Each pin table case spoils the placed database, whose pins are those of the
# final one, so that the case runs before routing.
for case in tests/cases/pin_table/*.tcl; do
  name=pin_table_$(basename "$case" .tcl)
  log=build/flow/cases/$name.log
  if $orfs run RUN_SCRIPT="$PWD/scripts/pin_table.tcl" RUN_LOG_NAME_STEM="case_$name" \
      CHECK_CASE="$PWD/$case" PIN_TABLE_STAGE=3_3_place_gp HANDOFF_DIR="$PWD/build/flow/cases/$name" \
      PIN_TABLE_RST="$PWD/build/flow/cases/$name/pin_order.rst" > "$log" 2>&1; then
    echo "FAIL $name: the check passed on a bad input"
    failed=$((failed + 1))
  elif grep -q '^FAIL ' "$log"; then
    echo "PASS $name: $(grep -m1 '^FAIL ' "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the check stopped without a verdict (see $log)"
    failed=$((failed + 1))
  fi
done

# Each router report case must stop the mend of the router's last violations
# (flow/route_fix.tcl) while it reads the report.
for case in tests/cases/route_report_*.rpt; do
  name=$(basename "$case" .rpt)
  log=build/flow/cases/$name.log
  if openroad -no_init -exit <(printf 'source %s\nread_drc_report %s\n' "$PWD/flow/route_fix.tcl" "$PWD/$case") \
      > "$log" 2>&1; then
    echo "FAIL $name: the check passed on a bad input"
    failed=$((failed + 1))
  elif grep -q 'ERROR FLW-093[56]' "$log"; then
    echo "PASS $name: $(grep -m1 'ERROR FLW-093[56]' "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the check stopped without a verdict (see $log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
echo "The cases of the hand-off checks run in make handoff, on its views."
[[ $failed -eq 0 ]]
