#!/bin/bash
# Usage: tests/handoff/check.sh HANDOFF_FOLDER [LOG_FOLDER], with TECH_LEF set.
# Each corner's model is read in a session of its own.
set -u
if [ $# -lt 1 ] || [ -z "${TECH_LEF:-}" ]; then
  echo "usage: TECH_LEF=FILE $0 HANDOFF_FOLDER [LOG_FOLDER]" >&2
  exit 2
fi
handoff=$1
log_folder=${2:-$handoff/check}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$log_folder"

status=0
for corner in SS TT FF; do
  log=$log_folder/$corner.log
  LEF=$handoff/polar_decoder.lef LIB=$handoff/polar_decoder_$corner.lib TOP=$here/top.v \
    openroad -no_splash -threads 1 -exit "$here/../../flow/scripts/handoff_check.tcl" > "$log" 2>&1
  code=$?
  grep -E '^(OUTLINE|PINS|SUPPLY|LIBERTY|ARCS|HANDOFF CHECK FAIL)' "$log"

  # A reader can warn and go on with part of a file, so warnings fail too.
  problems=$(grep -ciE '^\[?(error|warning)' "$log")
  if [ $code -ne 0 ] || [ "$(tail -n 1 "$log")" != "HANDOFF CHECK PASS" ] || [ "$problems" -ne 0 ]; then
    echo "handoff check: $corner failed (exit $code, $problems errors or warnings), see $log"
    grep -iE '^\[?(error|warning)' "$log" | head -n 5
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "HANDOFF CHECK FAIL"
else
  echo "HANDOFF CHECK PASS"
fi
exit $status
