#!/usr/bin/env bash
# Usage: tb/unit/rx/mutants.sh BUILD_DIR [NUMBER...]
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:?usage: mutants.sh BUILD_DIR [NUMBER...]}/mutants
shift

# file @ original text @ planted text @ run.sh selection
mutants=(
  "rx_mac.sv@CRC_RESIDUE     = 32'hDEBB20E3@CRC_RESIDUE     = 32'hDEBB20E2@mac"
  "rx_mac.sv@IDLE:     if (in_valid && is_sfd) state <= DATA;@IDLE:     if (1'b0) state <= DATA;@mac"
  "rx_mac.sv@else if (data_byte && count != '1)   count <= increment(count);@else if (data_byte)   count <= increment(count);@mac"
  "rx_mac.sv@else if (in_valid && in_error) error_seen <= 1'b1;@else if (in_error) error_seen <= 1'b1;@mac"
  "rx_mac.sv@LENGTH_WRITTEN  = 11'd1528@LENGTH_WRITTEN  = 11'd1524@mac"
  "rx_mac.sv@RX_STAMP_OFFSET = 0;@RX_STAMP_OFFSET = 1;@mac"
  "rx_mac.sv@2'd1: word[23:16] <= in_byte;@2'd1: word[15:8] <= in_byte;@mac"
  "rx_mac.sv@2'd0: word        <= {in_byte, 24'h0};@2'd0: word[31:24] <= in_byte;@mac"
  "rx_mac.sv@lost == 2'd3 ? 2'd3 : lost + 2'd1@lost + 2'd1@mac"
  "rx_mac.sv@      cut   <= 1'b1;@      cut   <= 1'b0;@mac"
  "rx_mac.sv@if (start)          crc <= '1;@if (start)          crc <= '0;@mac"
  "rx_mac.sv@dropped      <= (dropped && !start) || data_lost;@dropped      <= data_lost;@mac"
  "rx_fifo.sv@assign load  = !empty && (!read_valid || read_ready);@assign load  = !empty;@mac"
  "rx_fifo.sv@assign read_flush = !read_reset_n;@assign read_flush = 1'b0;@mac"
  "rx_fifo.sv@assign both_n = rst_write_n && rst_read_n;@assign both_n = rst_read_n;@mac"
  "rx_checker.sv@&& vlans != 2'd2)@&& vlans != 2'd3)@checker"
  "rx_checker.sv@word[11:8] >= 4'd5;@word[11:8] >= 4'd4;@checker"
  "rx_checker.sv@signature[79:74] == '0;@signature[78:74] == '0;@checker"
  "rx_checker.sv@assign payload_fits  = end_in_range && !room[11];@assign payload_fits  = end_in_range;@checker"
  "rx_checker.sv@length_field[6:2] >= header_words;@length_field[6:2] + 5'd1 >= header_words;@checker"
  "rx_checker.sv@else if (no_sfd)                                frame_class = CLASS_FCS;@else if (1'b0)                                frame_class = CLASS_FCS;@checker"
  "rx_checker.sv@else if (dropped || words_missing)@else if (dropped)@checker"
  "rx_checker.sv@cycle_core[18:16] - {2'b00, borrow}@cycle_core[18:16]@checker"
  "rx_checker.sv@event_latency <= time_ns - stamp;@event_latency <= time_ns - stamp + 32'd1;@checker"
  "rx_checker.sv@event_lost   <= word[30:29];@event_lost   <= 2'd0;@checker"
  "rx_checker.sv@assign hold        = word_valid && word_status && busy;@assign hold        = 1'b0;@checker"
  "rx_checker.sv@assign half_aligned = skew[1] ? pair[39:0] : pair[55:16];@assign half_aligned = skew[1] ? pair[55:16] : pair[39:0];@checker"
  "rx_checker.sv@assign restart     = status_step || (rx_flush && !hold);@assign restart     = status_step;@checker"
  "rx_checker.sv@if (count == 9'd3) phase <= ETHER;@if (count == 9'd4) phase <= ETHER;@checker"
  "rx_counters.sv@assign window_left = {1'b0, latency_window} - {1'b0, latched_latency};@assign window_left = {1'b0, latency_window} - {1'b0, latched_latency} - 33'd1;@checker"
  "rx_counters.sv@else if (!latched_entry[7])@else if (!latched_entry[6])@checker"
  "rx_counters.sv@if (clear_running) turn_dropped <= {1'b0, latched_lost} + 3'd1;@if (1'b0) turn_dropped <= {1'b0, latched_lost} + 3'd1;@checker"
  "rx_counters.sv@2'd0:    t_carry_in = !ahead && !(hit && duplicate);@2'd0:    t_carry_in = !ahead && !hit;@checker"
  "rx_counters.sv@hit        <= main_sum[31] && &main_sum[30:5];@hit        <= main_sum[31] && &main_sum[30:6];@checker"
  "rx_counters.sv@3'd4: if (replace_min)@3'd4: if (1'b0)@checker"
  "rx_counters.sv@snapshot_zero    <= bus_wdata[31];@snapshot_zero    <= 1'b0;@checker"
  "rx_counters.sv@CLASS_DROPPED:  turn_dropped <= {1'b0, latched_lost} + 3'd1;@CLASS_DROPPED:  turn_dropped <= {1'b0, latched_lost};@checker"
  "rx_counters.sv@turn_dropped  <= {1'b0, latched_lost};@turn_dropped  <= 3'd0;@checker"
  "rx_checker.sv@assign rxf_ready   = !hold && !rx_flush;@assign rxf_ready   = !hold && !rx_flush && cycle_core[2:1] == 2'd0;@checker"
)

status=0
index=0
for mutant in "${mutants[@]}"; do
  IFS='@' read -r file original planted selection <<< "$mutant"
  index=$((index + 1))
  if [ $# -gt 0 ] && [[ " $* " != *" $index "* ]]; then
    continue
  fi
  copy=$build/$index
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp "$root"/rtl/*.sv "$copy/rtl/"
  if ! ORIGINAL=$original PLANTED=$planted python3 - "$copy/rtl/$file" <<'PY'
import os, sys
path = sys.argv[1]
text = open(path).read()
original = os.environ["ORIGINAL"]
if text.count(original) != 1:
    sys.exit(f"{path}: '{original}' found {text.count(original)} times")
open(path, "w").write(text.replace(original, os.environ["PLANTED"]))
PY
  then
    echo "mutant $index ($file: $planted) NOT PLANTED"
    status=1
    continue
  fi
  RX_LINT=0 TB_RTL_DIR=$copy/rtl "$here/run.sh" "$copy/build" "$selection" > "$copy/log" 2>&1 \
    && result=passed || result=failed
  caught='^FAIL\|Assertion failed'
  if [ "$result" = failed ] && grep -q "$caught" "$copy/log"; then
    echo "mutant $index ($file: $planted) caught: $(grep -m1 "$caught" "$copy/log")"
  else
    echo "mutant $index ($file: $planted) NOT caught, see $copy/log"
    status=1
  fi
done
exit $status
