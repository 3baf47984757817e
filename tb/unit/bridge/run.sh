#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit/bridge}
mkdir -p "$build"

rtl="$root/rtl/tgen_pkg.sv $root/rtl/cdc_sync.sv $root/rtl/clock_reset.sv $root/rtl/host_bridge.sv
  $root/rtl/bridge_target.sv $root/rtl/bus_fabric.sv $root/rtl/global_regs.sv $root/sim/ecp5_prims.sv $root/sim/iologic.sv"

passed=0
failed=0

for bench in prims_tb bridge_tb; do
  log=$build/$bench.log
  if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$bench" -Mdir "$build/$bench" $rtl "$root/tb/unit/bridge/$bench.sv" > "$log" 2>&1 &&
     timeout 600 "$build/$bench/V$bench" >> "$log" 2>&1 &&
     grep -q "^PASS $bench" "$log"; then
    passed=$((passed + 1))
    grep "^PASS" "$log"
  else
    failed=$((failed + 1))
    grep -E "FAIL|%Error" "$log" | head -20
    echo "FAIL $bench, log $log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
