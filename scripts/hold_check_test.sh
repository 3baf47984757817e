#!/bin/bash
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/hold
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failed=0

# Each case names the exit code and a line the output must contain.
# Exit 0 is a pass, 1 a failed check and 2 an SDF that cannot be read.
run_case() {
  local name=$1 code=$2 pattern=$3
  shift 3
  local actual=0
  python3 scripts/hold_check.py "$@" > "$scratch/$name.log" 2>&1 || actual=$?
  if [ "$actual" -ne "$code" ]; then
    echo "hold_check_test: $name exited with $actual, expected $code"
    sed 's/^/    /' "$scratch/$name.log" | tail -20
    failed=1
  elif ! grep -qE "$pattern" "$scratch/$name.log"; then
    echo "hold_check_test: $name output lacks /$pattern/"
    sed 's/^/    /' "$scratch/$name.log" | tail -20
    failed=1
  else
    echo "hold_check_test: $name exited with $code as expected"
  fi
}

# CLEAN CASE
run_case good 0 "^hold met$" $cases/good.sdf --related clk_tx,clk_core \
  --require clk_tx --require clk_core --require usb_clk --report "$scratch/good.txt"
if [ "$failed" -eq 0 ] && ! grep -q "^clk_tx -> clk_tx .* 737 " "$scratch/good.txt"; then
  echo "hold_check_test: good report lacks the clk_tx slack of 737 ps"
  failed=1
fi

# FAULTY CASES
run_case hold_violation 1 "^FAIL: negative hold slack -160 ps at count_q_1/DI " \
  $cases/hold_violation.sdf --related clk_tx,clk_core
run_case missing_clock 1 "^FAIL: required clock rgmii_rxc\[0\] " \
  $cases/good.sdf --related clk_tx,clk_core --require "rgmii_rxc[0]"
run_case no_registers 1 "^FAIL: no register endpoint" $cases/no_registers.sdf
run_case unsupported 2 "INCREMENT delays are not supported" $cases/unsupported.sdf
run_case unreadable 2 "cannot read" $cases/absent.sdf

exit $failed
