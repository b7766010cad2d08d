#!/bin/bash
# Usage: scripts/clock_tree.sh DATABASE [LOG_FOLDER], with SPEF_SLOW, SPEF_TYPICAL and SPEF_FAST
# optional. Each corner runs in a session of its own.
set -u
if [ $# -lt 1 ]; then
  echo "usage: $0 DATABASE [LOG_FOLDER]" >&2
  exit 2
fi
database=$1
log_folder=${2:-build/clock_tree}
script_folder=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$log_folder"

status=0
for corner in slow typical fast; do
  case $corner in
    slow) spef=${SPEF_SLOW:-} ;;
    typical) spef=${SPEF_TYPICAL:-} ;;
    fast) spef=${SPEF_FAST:-} ;;
  esac
  log=$log_folder/$corner.log
  ODB=$database CORNER=$corner SPEF=$spef \
    openroad -exit -no_splash "$script_folder/clock_tree.tcl" > "$log" 2>&1
  code=$?
  grep -E '^(CLOCK|  (earliest|latest|unclocked)) ' "$log"

  # A session that stops early prints no verdict, so the last line is checked too.
  if [ $code -ne 0 ] || [ "$(tail -n 1 "$log")" != "CLOCK TREE PASS" ]; then
    echo "clock tree: $corner corner failed (exit $code), see $log"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "CLOCK TREE FAIL"
else
  echo "CLOCK TREE PASS"
fi
exit $status
