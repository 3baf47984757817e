#!/usr/bin/env bash
# Usage: [TB_RTL_DIR=DIR] [RX_LINT=0] tb/unit/rx/run.sh BUILD_DIR [mac|checker|tag_map|all]
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:?usage: run.sh BUILD_DIR [mac|checker|tag_map|all]}
selection=${2:-all}
mkdir -p "$out"
out=$(cd "$out" && pwd)
source=${TB_RTL_DIR:-$root/rtl}
failed=()

# A lint finding fails the run at the end, after the simulations have run.
lint() {
  local name=$1; shift
  [ "${RX_LINT:-1}" = 0 ] && return
  if ! verilator --lint-only -Wall --timescale 1ns/1ps "$here/lint.vlt" "$@" > "$out/lint_$name.log" 2>&1; then
    cat "$out/lint_$name.log"
    failed+=("lint of $name")
  fi
}

check() {
  local log=$1; shift
  if ! "$@" > "$log" 2>&1 || ! grep -qx PASS "$log"; then
    grep -m 20 "FAIL\|%Error" "$log" || tail -5 "$log"
    failed+=("$(basename "$log" .log)")
  fi
  grep -v "^- \|^$" "$log" | tail -12
}

mac() {
  local rtl=("$root/sim/ecp5_prims.sv" "$source/tgen_pkg.sv" "$source/cdc_sync.sv" "$source/rx_fifo.sv"
             "$source/rx_mac.sv")
  lint rx_mac "${rtl[@]}" --top-module rx_mac
  verilator --binary --timing --timescale 1ns/1fs -O1 --build-jobs 3 --no-sched-zero-delay -Wno-fatal -Wno-lint \
    -Wno-style --top-module tb_rx_mac -Mdir "$out/tb_rx_mac" "${rtl[@]}" "$here/tb_rx_mac.sv" -o tb_rx_mac \
    > "$out/tb_rx_mac.build.log" 2>&1 || { tail -20 "$out/tb_rx_mac.build.log"; failed+=("build of tb_rx_mac"); return; }
  check "$out/mac_fast.log" "$out/tb_rx_mac/tb_rx_mac" +ppm=100
  check "$out/mac_slow.log" "$out/tb_rx_mac/tb_rx_mac" +ppm=-100
}

checker() {
  local rtl=("$source/tgen_pkg.sv" "$source/rx_checker.sv" "$source/rx_counters.sv" "$root/sim/dp16kd.sv")
  lint rx_checker "${rtl[@]:0:2}" --top-module rx_checker
  lint rx_counters "${rtl[@]}" --top-module rx_counters
  make -s -C "$root/model" BUILD="$out/model" all > "$out/model.build.log" 2>&1 \
    || { tail -20 "$out/model.build.log"; failed+=("build of tgen_model"); return; }
  verilator --cc --exe --build -O2 -j 3 -Wno-fatal --top-module tb_rx_core -Mdir "$out/tb_rx_core" \
    "${rtl[@]}" "$here/tb_rx_core.sv" "$here/tb_rx_core.cpp" -o tb_rx_core > "$out/tb_rx_core.build.log" 2>&1 \
    || { grep -m 20 "error\|Error" "$out/tb_rx_core.build.log"; failed+=("build of tb_rx_core"); return; }
  mkdir -p "$out/checker"
  check "$out/checker_nominal.log" "$out/tb_rx_core/tb_rx_core" --model="$out/model/tgen_model" \
    --scratch="$out/checker"
  check "$out/checker_steered.log" "$out/tb_rx_core/tb_rx_core" --model="$out/model/tgen_model" \
    --scratch="$out/checker" --steered
}

# The RAM model's start value shows only in a four-state simulator.
tag_map() {
  iverilog -g2012 -o "$out/tb_tag_map_start.vvp" "$source/tgen_pkg.sv" "$source/rx_counters.sv" \
    "$root/sim/dp16kd.sv" "$here/tb_tag_map_start.sv" > "$out/tb_tag_map_start.build.log" 2>&1 \
    || { tail -20 "$out/tb_tag_map_start.build.log"; failed+=("build of tb_tag_map_start"); return; }
  check "$out/tag_map_start.log" timeout 60 vvp -n "$out/tb_tag_map_start.vvp"
}

case $selection in
  mac) mac ;;
  checker) checker ;;
  tag_map) tag_map ;;
  all) mac; checker; tag_map ;;
  *) echo "unknown selection $selection" >&2; exit 2 ;;
esac

if [ ${#failed[@]} -ne 0 ]; then
  echo "rx unit: failed: ${failed[*]}"
  exit 1
fi
echo "rx unit: PASS"
