#!/bin/bash
# Runs an ECO session and, while a session leaves a database for a new
# session's route (flow/common/eco.tcl, write_restart), new sessions from it,
# at most RESTARTS of them. If the last of those leaves one too, a final
# session routes every signal net again from that database (ECO_FULL_ROUTE),
# as the flow's detailed route did, and stops on any marker.
#
# usage: flow/eco_run.sh RESULTS LOG_STEM RESTARTS command...
# The command is the session's make call without RUN_LOG_NAME_STEM. The
# flow's run target pipes its log through tee, so its exit status is not
# read: the make rule checks for the session's database.
set -u
results=$1
stem=$2
restarts=$3
shift 3
rm -f "$results/eco_restart.odb" "$results/eco_restart.tcl" "$results/eco_resume.odb" "$results/eco_resume.tcl"
"$@" RUN_LOG_NAME_STEM="$stem" || true
count=0
while [ -f "$results/eco_restart.odb" ]; do
  count=$((count + 1))
  full=
  if [ "$count" -gt "$((restarts + 1))" ]; then
    echo "ECO: the route did not end clean in $restarts new sessions and a whole route; see $results/eco_restart.odb" >&2
    exit 1
  elif [ "$count" -gt "$restarts" ]; then
    full=1
  fi
  if [ ! -f "$results/eco_restart.tcl" ]; then
    echo "ECO: $results/eco_restart.odb has no eco_restart.tcl beside it" >&2
    exit 1
  fi
  mv "$results/eco_restart.odb" "$results/eco_resume.odb"
  mv "$results/eco_restart.tcl" "$results/eco_resume.tcl"
  if [ -n "$full" ]; then
    echo "ECO: a new session that routes every signal net again, from $results/eco_resume.odb"
    ECO_RESUME="$results/eco_resume" ECO_FULL_ROUTE=1 "$@" RUN_LOG_NAME_STEM="${stem}_full_route" || true
  else
    echo "ECO: new session $count of at most $restarts, from $results/eco_resume.odb"
    ECO_RESUME="$results/eco_resume" "$@" RUN_LOG_NAME_STEM="${stem}_restart$count" || true
  fi
done
