#!/usr/bin/env bash
# Usage: tb/unit/sched/run.sh BUILD_DIR [verilator|icarus]   (TB_RTL_DIR picks another RTL folder)
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:?usage: run.sh BUILD_DIR [verilator|icarus]}
simulator=${2:-verilator}
mkdir -p "$out"
rtl_dir=${TB_RTL_DIR:-$root/rtl}
rtl=("$rtl_dir/tgen_pkg.sv" "$rtl_dir/sched_due_adder.sv" "$rtl_dir/sched_drain.sv" "$rtl_dir/stream_scheduler.sv")

verilator --lint-only -Wall "$here/lint.vlt" "${rtl[@]}" --top-module stream_scheduler

case $simulator in
  verilator)
    verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_stream_scheduler \
      -Mdir "$out/obj" "${rtl[@]}" "$here/tb_stream_scheduler.sv" -o tb_stream_scheduler
    "$out/obj/tb_stream_scheduler" | tee "$out/sim.log" ;;
  icarus)
    iverilog -g2012 -o "$out/tb_stream_scheduler.vvp" "${rtl[@]}" "$here/tb_stream_scheduler.sv"
    vvp -n "$out/tb_stream_scheduler.vvp" | tee "$out/sim.log" ;;
  *)
    echo "unknown simulator $simulator" >&2; exit 2 ;;
esac

grep -qx PASS "$out/sim.log"

# The due adder's carry chain as synthesis sees it, with the library's cell models
cells=$(yosys-config --datdir)/lattice
iverilog -g2012 -DSYNTHESIS -DLATTICE_CELL_MODELS -I "$cells" -o "$out/tb_due_adder.vvp" \
  "$rtl_dir/sched_due_adder.sv" "$here/tb_due_adder.sv" "$here/lattice_cells.v"
vvp -n "$out/tb_due_adder.vvp" | tee "$out/due_adder.log"
grep -qx PASS "$out/due_adder.log"
