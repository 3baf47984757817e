#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/tb_txpath}
rtl=${RTL:-$root/rtl}
mkdir -p "$build"

make -s -C "$root/model" BUILD="$build/model" all

sources=(
  "$rtl/tgen_pkg.sv" "$rtl/cdc_sync.sv"
  "$rtl/tx_ring.sv" "$rtl/tx_prbs31.sv" "$rtl/tx_commit_queue.sv"
  "$rtl/tx_stamp_converter.sv" "$rtl/frame_stage.sv" "$rtl/rgmii_tx_mac.sv"
  "$rtl/tx_path.sv" "$root/sim/ecp5_prims.sv" "$root/sim/dp16kd.sv"
)
verilator --cc --exe --build -O2 -j 4 -Wno-fatal --top-module tx_path -Mdir "$build/obj" \
  -CFLAGS "-std=c++17 -O2 -I$root/model" -LDFLAGS "$build/model/libtgen_model.a" \
  "${sources[@]}" "$here/tb_txpath.cpp" -o tb_txpath > "$build/verilator.log"

bench=$build/obj/tb_txpath
if [ "${1:-}" = --only ]; then
  shift
  exec "$bench" "$@"
fi

cases=$root/tests/cases
status=0
run() {
  echo "--- $*"
  "$bench" "$@" || status=1
}

run --config "$cases/txpath/back_to_back.cfg" --frames 12
run --config "$cases/txpath/back_to_back.cfg" --frames 3 --stall 0 --eager
run --config "$cases/line_rate_64_short_header.cfg" --frames 12 --stall 0 --eager
run --config "$cases/txpath/udp_zero.cfg" --frames 2
run --config "$cases/line_rate_64_short_header.cfg" --frames 40 --stall 10
run --config "$cases/shortest.cfg" --frames 24 --late 23
run --config "$cases/mixed_sizes.cfg" --frames 30
run --config "$cases/headers_ipv6.cfg" --frames 30
run --config "$cases/payload_modes.cfg" --frames 30
run --config "$cases/wrap48.cfg" --frames 80
run --config "$cases/mixed_sizes.cfg" --frames 30 --steered
run --config "$cases/headers_ipv6.cfg" --frames 30 --steered
run --config "$cases/wrap48.cfg" --frames 80 --steered
run --config "$cases/txpath/back_to_back.cfg" --frames 12 --steered --reset core --reset-frame 3
run --config "$cases/txpath/back_to_back.cfg" --frames 6 --restart 4
run --config "$cases/txpath/back_to_back.cfg" --frames 12 --reset core --reset-frame 3
run --config "$cases/txpath/back_to_back.cfg" --frames 12 --reset core --reset-frame 4
run --config "$cases/txpath/back_to_back.cfg" --frames 12 --reset tx --reset-frame 3
run --config "$cases/txpath/back_to_back.cfg" --frames 12 --reset tx --reset-frame 4

# launches epochs ahead of their entries, from cycle 0 and across the 48-bit wrap
ahead=(--config "$cases/line_rate_64_short_header.cfg" --frames 16 --early)
run "${ahead[@]}" --ifg-extra 49771 --start-ns 213432 --run 1000000
run "${ahead[@]}" --ifg-extra 65535 --start-ns 213432 --run 1200000 --steered
run "${ahead[@]}" --ifg-extra 49771 --start-ns 2251799810698680 --run 1000000
run "${ahead[@]}" --ifg-extra 65535 --start-ns 2251799810698680 --run 1200000 --steered

# a launch 6 cycles before an epoch end, whose stamp cycle lies in the next epoch
run --config "$cases/line_rate_64_short_header.cfg" --frames 3 --early --ifg-extra 65485 --start-ns 1048000 --run 200000

# late frames two epochs behind, past the table, and 64 epochs behind
late=(--config "$cases/line_rate_64_short_header.cfg" --frames 6 --late 5 --steered)
run "${late[@]}" --late-by 200000
run "${late[@]}" --late-by 600000
run "${late[@]}" --late-by 8340000

# stamp converter against its own model, in a four-state simulator
# (CONVERTER_DEFINES=-DONE_RESET builds it for a converter with one reset)
echo "--- tb_stamp_converter"
converter=$build/converter
mkdir -p "$converter"
if iverilog -g2012 ${CONVERTER_DEFINES:-} -o "$converter/tb_stamp_converter.vvp" "$rtl/tgen_pkg.sv" \
    "$rtl/tx_stamp_converter.sv" "$here/tb_stamp_converter.sv" > "$converter/build.log" 2>&1; then
  code=0
  timeout 600 vvp -n "$converter/tb_stamp_converter.vvp" > "$converter/run.log" 2>&1 || code=$?
  grep "^case \|^FAIL" "$converter/run.log" || true
  if [ $code -eq 124 ]; then
    echo "FAIL tb_stamp_converter timed out after 600 s"
    status=1
  elif [ $code -ne 0 ] || ! grep -qx PASS "$converter/run.log"; then
    echo "FAIL tb_stamp_converter (exit $code)"
    status=1
  else
    echo "PASS tb_stamp_converter"
  fi
else
  tail -20 "$converter/build.log"
  echo "FAIL tb_stamp_converter build"
  status=1
fi

exit $status
