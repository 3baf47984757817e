#!/usr/bin/env bash
# Usage: [TB_RTL_DIR=DIR] tb/unit/timebase/run.sh BUILD_DIR [basic|lock|pps|all]
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:?usage: run.sh BUILD_DIR [basic|lock|pps|all]}
selection=${2:-all}
mkdir -p "$out"
source=${TB_RTL_DIR:-$root/rtl}
rtl=("$source/tgen_pkg.sv" "$source/cdc_sync.sv" "$source/timebase_handshake.sv"
     "$source/timebase_increment.sv" "$source/timebase_steer.sv" "$source/time_base.sv")

verilator --lint-only -Wall "$here/lint.vlt" "${rtl[@]}" --top-module time_base

build() {
  verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module "$1" \
    -Mdir "$out/$1" "${rtl[@]}" "$here/$1.sv" -o "$1"
}

check() {
  local log=$1; shift
  "$@" | tee "$log"
  grep -qx PASS "$log"
}

case $selection in
  basic|all) build tb_time_base
             check "$out/basic.log" "$out/tb_time_base/tb_time_base"
             build tb_timebase_stamp
             check "$out/stamp.log" "$out/tb_timebase_stamp/tb_timebase_stamp"
             build tb_time_base_reads
             check "$out/loss.log" "$out/tb_time_base_reads/tb_time_base_reads" +case=loss
             check "$out/holdover.log" "$out/tb_time_base_reads/tb_time_base_reads" +case=holdover
             check "$out/rate.log" "$out/tb_time_base_reads/tb_time_base_reads" +case=rate
             check "$out/rewrite.log" "$out/tb_time_base_reads/tb_time_base_reads" +case=rewrite
             check "$out/unlocked.log" "$out/tb_time_base_reads/tb_time_base_reads" +case=unlocked ;;&
  lock|all)  build tb_time_base_steer
             check "$out/lock.log" "$out/tb_time_base_steer/tb_time_base_steer" +mode=lock ;;&
  pps|all)   build tb_time_base_steer
             check "$out/pps.log" "$out/tb_time_base_steer/tb_time_base_steer" +mode=pps ;;
  basic|lock) ;;
  *) echo "unknown selection $selection" >&2; exit 2 ;;
esac
