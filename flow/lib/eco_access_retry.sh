#!/bin/sh
# Runs one ECO round's OpenROAD session (the command after --) on its input database DB.
# Where the session's detailed routing stops with DRT-1231 (a pin without access point),
# the stop's pins are added to PINS, flow/lib/eco_unroute.tcl removes their nets' wires
# from DB, and the session starts again, so that the router routes those nets anew; up
# to ATTEMPTS starts in all. Any other stop, a stop on a pin already listed, or the last
# start's stop fails. Each stopped start's log is kept beside LOG as NAME_startN.log.
# usage: eco_access_retry.sh LOG DB PINS ATTEMPTS -- COMMAND [ARGUMENT ...]
set -u
if [ $# -lt 6 ] || [ "$5" != "--" ]; then
  echo "usage: eco_access_retry.sh LOG DB PINS ATTEMPTS -- COMMAND [ARGUMENT ...]" >&2
  exit 2
fi
log=$1
db=$2
pins=$3
attempts=$4
shift 5
here=$(cd "$(dirname "$0")" && pwd)
: > "$pins"
start=1
while :; do
  rm -f "$log"
  if "$@"; then
    exit 0
  fi
  if [ ! -f "$log" ]; then
    echo "eco_access_retry: start $start stopped and left no log $log" >&2
    exit 1
  fi
  cp "$log" "${log%.log}_start$start.log"
  found=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | sort -u)
  if [ -z "$found" ]; then
    echo "eco_access_retry: start $start stopped, but not on a pin without access point (DRT-1231)" >&2
    exit 1
  fi
  new=$(printf '%s\n' "$found" | grep -vxF -f "$pins" || true)
  if [ -z "$new" ]; then
    echo "eco_access_retry: start $start stopped again on a pin already listed:" $found >&2
    exit 1
  fi
  if [ "$start" -ge "$attempts" ]; then
    echo "eco_access_retry: start $start of $attempts stopped on a pin without access point:" $new >&2
    exit 1
  fi
  printf '%s\n' "$new" >> "$pins"
  echo "eco_access_retry: start $start stopped on a pin without access point:" $new
  ECO_UNROUTE_DB=$db ECO_ACCESS_PINS=$pins openroad -no_init -no_splash -exit "$here/eco_unroute.tcl" \
    > "${log%.log}_unroute$start.log" 2>&1 || {
    echo "eco_access_retry: eco_unroute.tcl failed, see ${log%.log}_unroute$start.log" >&2
    exit 1
  }
  start=$((start + 1))
done
