#!/usr/bin/env bash
# Usage: scripts/reset_four_state.sh, from the project root (RTL_DIR, BUILD_DIR and TIME_LIMIT may be set)
set -euo pipefail

RTL_DIR=${RTL_DIR:-rtl}
BUILD_DIR=${BUILD_DIR:-build/reset_four_state}
TIME_LIMIT=${TIME_LIMIT:-600}

fail() {
  echo "RESET FOUR STATE FAIL: $1"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

mkdir -p "$BUILD_DIR"
image=$BUILD_DIR/reset_four_state.vvp
compile_log=$BUILD_DIR/compile.log
run_log=$BUILD_DIR/run.log
rm -f "$image" "$compile_log" "$run_log"

# COMPILE
echo "compiling $RTL_DIR/*.sv with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -s reset_four_state_tb -o "$image" \
    tests/reset_four_state_tb.sv tests/icg_model.v "$RTL_DIR"/*.sv models/*.sv >"$compile_log" 2>&1; then
  grep -E 'error' "$compile_log" | sort | uniq -c | sort -rn | head -n 20 || true
  fail "compile errors, see $compile_log"
fi

# Icarus reports a constant select in an always_* process and makes that process sensitive to the
# whole vector, which changes no result. Every other unsupported construct fails the check.
unsupported=$(grep 'sorry:' "$compile_log" | grep -v 'constant selects in always_\* processes' | sort -u || true)
if [ -n "$unsupported" ]; then
  echo "$unsupported" | head -n 20
  fail "constructs that Icarus does not support, see $compile_log"
fi
[ -s "$image" ] || fail "no simulation image, see $compile_log"

# RUN
status=0
timeout "$TIME_LIMIT" vvp -n "$image" >"$run_log" 2>&1 || status=$?
tail -n 30 "$run_log"

[ "$status" -eq 124 ] && fail "simulation stopped after $TIME_LIMIT s"
[ "$status" -eq 0 ] || fail "simulation exit $status, see $run_log"
grep -q 'RESET FOUR STATE FAIL' "$run_log" && fail "see $run_log"
grep -qx 'RESET FOUR STATE PASS' "$run_log" || fail "no verdict line in $run_log"
exit 0
