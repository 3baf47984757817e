#!/usr/bin/env bash
# Usage: tb/unit/engine/run.sh [CONFIG...]
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit/engine}
rtl=${RTL:-$root/rtl}
mkdir -p "$build"

for tool in verilator iverilog vvp make g++; do
  command -v $tool >/dev/null || { echo "missing tool: $tool"; echo "0 passed, 1 failed"; exit 1; }
done

# BUILD
make -s -C "$root/model" BUILD="$build/model" "$build/model/libtgen_model.a" || { echo "0 passed, 1 failed"; exit 1; }
verilator --cc --build -j 4 -O2 -Wno-fatal --top-module modifier_engine \
  -Mdir "$build/obj" -o engine_tb \
  -CFLAGS "-std=c++17 -O2 -I$root/model" -LDFLAGS "$build/model/libtgen_model.a" \
  "$rtl/tgen_pkg.sv" "$rtl"/engine_*.sv "$rtl/modifier_engine.sv" \
  --exe "$root/tb/unit/engine/engine_tb.cpp" > "$build/verilator.log" 2>&1 \
  || { tail -20 "$build/verilator.log"; echo "0 passed, 1 failed"; exit 1; }

# CASES
if [ $# -gt 0 ]; then
  cases=("$@")
else
  cases=("$root"/tb/unit/engine/cases/*.cfg)
  for c in "$root"/tests/cases/*.cfg; do
    case $(basename "$c") in refuse_*|tb_*) ;; *) cases+=("$c") ;; esac
  done
fi

passed=0; failed=0

# FOUR-STATE RESET CHECK
if iverilog -g2012 -o "$build/reset.vvp" "$rtl/tgen_pkg.sv" "$rtl"/engine_*.sv \
     "$rtl/modifier_engine.sv" "$root/tb/unit/engine/engine_reset_tb.sv" > "$build/iverilog.log" 2>&1 \
   && timeout 60 vvp -n "$build/reset.vvp" > "$build/reset.log" 2>&1 && grep -q "^PASS engine_reset_tb" "$build/reset.log"; then
  passed=$((passed + 1)); echo "PASS reset four-state"
else
  failed=$((failed + 1)); echo "FAIL reset four-state"; grep -v "sorry: constant selects" "$build/iverilog.log" | head -5; head -5 "$build/reset.log"
fi

run() {
  local label=$1; shift
  if timeout 600 "$build/obj/engine_tb" "$@" > "$build/last.log" 2>&1; then
    passed=$((passed + 1)); echo "PASS $label"
  else
    failed=$((failed + 1)); echo "FAIL $label"; grep -v '^PASS\|^FAIL' "$build/last.log" | head -12
  fi
}
for c in "${cases[@]}"; do
  name=$(basename "$c" .cfg)
  run "$name" --frames 3000 "$c"
  run "$name stalled" --frames 600 --stall --seed 3 "$c"
  run "$name early" --frames 600 --oversubscribe --seed 5 "$c"
  run "$name host" --frames 600 --host --stall --seed 7 "$c"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
