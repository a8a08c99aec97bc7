#!/usr/bin/env bash
# Usage: eco_route.sh LOG_DIR RESULTS_DIR MAKE_COMMAND...
# Runs flow/eco_route.tcl through MAKE_COMMAND (the flow's make with its
# configuration). When the detailed router stops on a pin without an access
# point (DRT-1231), the pin joins RESULTS_DIR/5_4_eco_no_access.txt and the
# route runs again, at most three times in all. Any other failure stops.
set -euo pipefail
logs=$1
results=$2
shift 2
flow_dir=$(cd "$(dirname "$0")" && pwd)
list=$results/5_4_eco_no_access.txt
: > "$list"
for attempt in 1 2 3; do
  stem=5_4_eco_route_$attempt
  if "$@" run RUN_SCRIPT="$flow_dir/eco_route.tcl" RUN_LOG_NAME_STEM=$stem ECO_NO_ACCESS="$list"; then
    exit 0
  fi
  pins=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$logs/$stem.log")
  if [[ -z $pins ]]; then
    echo "eco_route.sh: attempt $attempt failed, and not on DRT-1231 (see $logs/$stem.log)" >&2
    exit 1
  fi
  echo "eco_route.sh: attempt $attempt stopped on DRT-1231 at: $pins" >&2
  printf '%s\n' "$pins" >> "$list"
done
echo "eco_route.sh: three attempts stopped on DRT-1231" >&2
exit 1
