#!/usr/bin/env bash
# Usage: no_access_retry.sh LOG_DIR LIST SCRIPT STEM MAKE_COMMAND...
# Runs the detailed-route script SCRIPT through MAKE_COMMAND (the flow's make
# with its configuration), with its logs named STEM_1, STEM_2 and STEM_3. When
# the router stops on a pin without an access point (DRT-1231), often on a net
# that the script did not touch, the pin joins LIST, which the script reads
# from NO_ACCESS_LIST (unroute_no_access in flow/route_args.tcl: the nets on
# that pin's cell lose their wires too), and the script runs again, at most
# three times in all. Any other failure stops.
set -euo pipefail
logs=$1
list=$2
script=$3
stem_prefix=$4
shift 4
: > "$list"
for attempt in 1 2 3; do
  stem=${stem_prefix}_$attempt
  if "$@" run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=$stem NO_ACCESS_LIST="$list"; then
    exit 0
  fi
  pins=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$logs/$stem.log")
  if [[ -z $pins ]]; then
    echo "no_access_retry.sh: attempt $attempt failed, and not on DRT-1231 (see $logs/$stem.log)" >&2
    exit 1
  fi
  echo "no_access_retry.sh: attempt $attempt stopped on DRT-1231 at: $pins" >&2
  printf '%s\n' "$pins" >> "$list"
done
echo "no_access_retry.sh: three attempts stopped on DRT-1231" >&2
exit 1
