#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/tb_txpath}/mutants
rtl=${RTL:-$root/rtl}
cases=$root/tests/cases
b2b=$cases/txpath/back_to_back.cfg
ahead="--config $cases/line_rate_64_short_header.cfg --frames 16 --early --ifg-extra 49771 --start-ns 213432 --run 1000000"
edge="--config $cases/line_rate_64_short_header.cfg --frames 3 --early --ifg-extra 65485 --start-ns 1048000 --run 200000"
late="--config $cases/line_rate_64_short_header.cfg --frames 6 --late 5 --steered"

# file @ original text @ planted text @ testbench arguments
mutants=(
  "rgmii_tx_mac.sv@tx_byte      <= stage_byte;@tx_byte      <= next_byte;@--config $b2b --frames 3"
  "rgmii_tx_mac.sv@crc <= '1;@crc <= '0;@--config $b2b --frames 3"
  "rgmii_tx_mac.sv@late_pending  <= overdue;@late_pending  <= 1'b0;@--config $cases/shortest.cfg --frames 8 --late 7"
  "rgmii_tx_mac.sv@if (flush_request || start) begin@if (start) begin@--config $b2b --frames 6 --reset core --reset-frame 2"
  "frame_stage.sv@add(11'(fd_l4_offset), 11'd4)@add(11'(fd_l4_offset), 11'd5)@--config $b2b --frames 3"
  "frame_stage.sv@ipv4 ? 6'd9 : 6'd19@ipv4 ? 6'd9 : 6'd18@--config $cases/mixed_sizes.cfg --frames 6"
  "frame_stage.sv@udp && l4_total == 16'hFFFF@1'b0 && l4_total == 16'hFFFF@--config $cases/txpath/udp_zero.cfg --frames 2"
  "tx_stamp_converter.sv@19'(STAMP_OFFSET)@19'(STAMP_OFFSET + 1)@--config $b2b --frames 3"
  "tx_prbs31.sv@bits[k - 31] ^ bits[k - 28]@bits[k - 31] ^ bits[k - 27]@--config $b2b --frames 3"
  "frame_stage.sv@.restart (accept && fd_run_first)@.restart (1'b0)@--config $b2b --frames 6 --restart 4"
  "tx_path.sv@.SCLK (clk_tx), .RST (!rst_tx_n), .Q (rgmii_tx_ctl)@.SCLK (clk_tx), .RST (1'b0), .Q (rgmii_tx_ctl)@--config $b2b --frames 6 --reset tx --reset-frame 2"
  "frame_stage.sv@at_most(ring_used, 11'(RING_LIMIT))@at_most(ring_used, 11'(16))@--config $cases/line_rate_64_short_header.cfg --frames 12 --stall 0 --eager"
  "tx_stamp_converter.sv@entry[99:36] + 64'(product)@{entry[99:68], 32'd0} + 64'(product)@--config $cases/mixed_sizes.cfg --frames 30 --steered"
  "frame_stage.sv@      state      <= SETTLE;@      state      <= PATCH_L4;@--config $cases/mixed_sizes.cfg --frames 30 --steered"
  "frame_stage.sv@l3_step == (ipv4 ? 6'd2 : 6'd3)@l3_step == (ipv4 ? 6'd1 : 6'd3)@--config $b2b --frames 3"
  "frame_stage.sv@half == 10'd2) {l4_carry@half == 10'd14) {l4_carry@--config $cases/headers_ipv4.cfg --frames 6"
  "frame_stage.sv@protocol ? !ipv4 :@protocol ? 1'b0 :@--config $cases/headers_ipv6.cfg --frames 6"
  "frame_stage.sv@: signature && length[0];@: 1'b0;@--config $cases/mixed_sizes.cfg --frames 30"
  "frame_stage.sv@udp ? 4'd3 : 4'd8@udp ? 4'd3 : 4'd7@--config $cases/mixed_sizes.cfg --frames 6"
  "frame_stage.sv@assign ip_half     = ipv4 && (@assign ip_half     = ipv4 && (signature || @--config $b2b --frames 3"
  "frame_stage.sv@{ip_carry, ip_sum} <= sums_next[16:0];@{ip_carry, ip_sum} <= {1'b1, sums_next[15:0]};@--config $b2b --frames 3"
  "tx_stamp_converter.sv@stamp_open <= ahead ? launch_held : !late_now || core_held;@stamp_open <= 1'b1;@$ahead"
  "frame_stage.sv@&& offered && stamp_open;@&& stamp_open;@$ahead"
  "tx_stamp_converter.sv@EPOCH_BITS'(2**EPOCH_BITS - STAMP_OFFSET))@EPOCH_BITS'(2**EPOCH_BITS - 1))@$edge"
  "tx_stamp_converter.sv@launch[EPOCH_BITS+5:EPOCH_BITS], offset_carry)@launch[EPOCH_BITS+5:EPOCH_BITS], 1'b0)@$edge"
  "tx_stamp_converter.sv@(far_behind || !launch_held)@(!launch_held)@$late --late-by 8340000"
  "tx_stamp_converter.sv@{late_epoch[1:0], 17'd0}@{late_epoch[1:0] + 2'd1, 17'd0}@$late --late-by 600000"
  "tx_stamp_converter.sv@stamp_open <= ahead ? launch_held : !late_now || core_held;@stamp_open <= ahead ? 1'b1 : !late_now || core_held;@$ahead"
)

status=0
index=0
for mutant in "${mutants[@]}"; do
  IFS='@' read -r file original planted arguments <<< "$mutant"
  index=$((index + 1))
  if [ $# -gt 0 ] && [[ " $* " != *" $index "* ]]; then
    continue
  fi
  copy=$build/$index
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp "$rtl"/*.sv "$copy/rtl/"
  ORIGINAL=$original PLANTED=$planted python3 - "$copy/rtl/$file" <<'PY' || { status=1; continue; }
import os, sys
path = sys.argv[1]
text = open(path).read()
original = os.environ["ORIGINAL"]
planted = os.environ["PLANTED"]
if text.count(original) < 1:
    sys.exit(f"{path}: '{original}' not found")
open(path, "w").write(text.replace(original, planted))
PY
  BUILD=$copy RTL=$copy/rtl "$here/run.sh" --only $arguments > "$copy/log" 2>&1 && result=passed || result=failed
  if [ "$result" = failed ] && grep -qE "^FAIL|%Error: .*Assertion failed.*(frame_stage|tx_stamp_converter): " "$copy/log"; then
    echo "mutant $index ($file: $planted) caught: $(grep -m1 -E "^FAIL|%Error: .*Assertion failed.*(frame_stage|tx_stamp_converter): " "$copy/log")"
  else
    echo "mutant $index ($file: $planted) NOT caught, see $copy/log"
    status=1
  fi
done
exit $status
