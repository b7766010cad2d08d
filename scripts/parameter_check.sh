#!/usr/bin/env bash
# Usage: scripts/parameter_check.sh, from the project root (BUILD_DIR may be set)
set -uo pipefail

BUILD_DIR=${BUILD_DIR:-build/parameter_check}
BUILT=4
NOT_BUILT="2 3"
MESSAGE='ELEMENTS_PER_PATH must be 4'
TOPS="polar_decoder decoder_core"
SOURCES=(rtl/*.sv models/*.sv tests/icg_model.v)

fail() {
  echo "PARAMETER CHECK FAIL: $1"
  exit 1
}

for tool in verilator yosys iverilog; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f rtl/polar_decoder.sv ] || fail "rtl/polar_decoder.sv not found, run from the project root"

mkdir -p "$BUILD_DIR"
rm -f "$BUILD_DIR"/*.log "$BUILD_DIR"/*.vvp

# ELABORATION
# Verilator reports $fatal at elaboration as the USERFATAL warning, which is made an error here so
# that the other warnings of a lint run do not count.
elaborate() {
  local tool=$1 top=$2 value=$3 log=$4
  case $tool in
    verilator)
      verilator --lint-only -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style --top-module "$top" \
        -GELEMENTS_PER_PATH="$value" "${SOURCES[@]}" >"$log" 2>&1 ;;
    yosys)
      yosys -p "read_slang --top $top -G ELEMENTS_PER_PATH=$value ${SOURCES[*]}" >"$log" 2>&1 ;;
    iverilog)
      iverilog -g2012 -s "$top" -P "$top.ELEMENTS_PER_PATH=$value" -o "$BUILD_DIR/${top}_$value.vvp" \
        "${SOURCES[@]}" >"$log" 2>&1 ;;
  esac
}

# CASES
# A value that is not built must stop every tool with the message of the top's own check, because
# the decoder core's check alone would also stop the block. The value built must elaborate with no
# such message.
failures=0
for tool in verilator yosys iverilog; do
  for top in $TOPS; do
    for value in $BUILT $NOT_BUILT; do
      log=$BUILD_DIR/${tool}_${top}_$value.log
      status=0
      elaborate "$tool" "$top" "$value" "$log" || status=$?
      stopped=0
      grep -Eq "rtl/$top\.sv:[0-9]+.*$MESSAGE" "$log" && stopped=1
      if [ "$value" = "$BUILT" ]; then
        if [ "$status" -eq 0 ] && [ "$stopped" -eq 0 ]; then
          verdict="elaborates"
        else
          verdict="FAILED to elaborate (exit $status), see $log"
          failures=$((failures + 1))
        fi
      else
        if [ "$status" -ne 0 ] && [ "$stopped" -eq 1 ]; then
          verdict="stopped by the check"
        elif [ "$status" -eq 0 ]; then
          verdict="ELABORATED, expected a stop, see $log"
          failures=$((failures + 1))
        else
          verdict="stopped (exit $status) without the check's message, see $log"
          failures=$((failures + 1))
        fi
      fi
      printf '%-9s %-13s ELEMENTS_PER_PATH=%s  %s\n' "$tool" "$top" "$value" "$verdict"
    done
  done
done

[ "$failures" -eq 0 ] || fail "$failures of 18 elaborations not as expected"
echo "PARAMETER CHECK PASS"
