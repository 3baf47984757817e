#!/usr/bin/env bash
# Usage: tb/run_cases.sh [CASE...]   (names or paths of tests/cases/*.cfg)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${TB_BUILD:-$root/build/tb}
jobs=${TB_JOBS:-2}
rtl=${TB_RTL:-"$root/rtl/tgen_pkg.sv $(ls "$root"/rtl/*.sv | grep -v '/tgen_pkg.sv$' | tr '\n' ' ') $root/sim/ecp5_prims.sv $root/sim/dp16kd.sv $root/sim/iologic.sv"}
mkdir -p "$build"

# CASES
cases=()
if [ $# -eq 0 ]; then
  for file in "$root"/tests/cases/*.cfg; do
    case $(basename "$file") in refuse_* | tb_long_*) ;; *) cases+=("$file") ;; esac
  done
else
  for name in "$@"; do
    if [ -f "$name" ]; then cases+=("$(cd "$(dirname "$name")" && pwd)/$(basename "$name")")
    elif [ -f "$root/tests/cases/$name" ]; then cases+=("$root/tests/cases/$name")
    elif [ -f "$root/tests/cases/$name.cfg" ]; then cases+=("$root/tests/cases/$name.cfg")
    else echo "run_cases: no case $name" >&2; exit 2
    fi
  done
fi
if [ ${#cases[@]} -eq 0 ]; then
  echo "run_cases: no cases" >&2
  exit 2
fi

# MODEL
make -s -C "$root/model" BUILD="$build/model" >"$build/model.log" 2>&1 || {
  cat "$build/model.log" >&2
  echo "run_cases: model build failed" >&2
  exit 2
}

# EXPECTED FRAMES
declare -A preset_of
failed_early=()
for file in "${cases[@]}"; do
  name=$(basename "$file" .cfg)
  rm -rf "$build/cases/$name"
  if preset=$(python3 "$root/tb/prepare.py" --model "$build/model/tgen_model" "$file" "$build/cases/$name" 2>"$build/$name.prepare.log"); then
    preset_of[$name]=$preset
  else
    failed_early+=("$name")
  fi
done

# SIMULATORS, ONE PER CYCLE PRESET AND TOP
# TB_SIM=icarus runs the same testbench four-state, for the unknown-value checks. A key
# that ends in _bus builds the second top, which drives the register bus itself.
simulator=${TB_SIM:-verilator}
build_one() {
  local preset=${1%_bus} object="$build/obj_$1" top=tb_top
  local sources="$root/tb/top/rgmii_monitor.sv $root/tb/top/rgmii_switch.sv $root/tb/top/tb_top.sv"
  if [ "$1" != "$preset" ]; then
    top=tb_reset_bus
    sources="$root/tb/top/tb_reset_bus.sv"
  fi
  mkdir -p "$object"
  if [ "$simulator" = icarus ]; then
    iverilog -g2012 -s $top -P $top.CYCLE_PRESET="$preset" -o "$object/tb_top.vvp" \
      $rtl $sources &&
      printf '#!/bin/sh\nexec vvp -n %s "$@"\n' "$object/tb_top.vvp" >"$object/Vtb_top" &&
      chmod +x "$object/Vtb_top"
  else
    verilator --binary --timing --top-module $top -GCYCLE_PRESET="64'd$preset" \
      --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      -O3 --build-jobs 4 -Mdir "$object" -o Vtb_top \
      $rtl $sources
  fi
}

presets=$(printf '%s\n' "${preset_of[@]}" | sort -u)
declare -A build_job built
for preset in $presets; do
  build_one "$preset" >"$build/build_$preset.log" 2>&1 &
  build_job[$preset]=$!
done
for preset in $presets; do
  if wait "${build_job[$preset]}"; then
    built[$preset]=1
  else
    grep -m 20 -iE "error" "$build/build_$preset.log" >&2
    echo "run_cases: simulator build for preset $preset failed, see $build/build_$preset.log" >&2
  fi
done

# RUNS
run_one() {
  local name=$1 preset=$2 begin end result
  begin=$(date +%s)
  timeout "${TB_TIMEOUT:-1200}" "$build/obj_$preset/Vtb_top" $(cat "$build/cases/$name/plusargs.txt") \
    >"$build/$name.log" 2>&1
  result=$(grep -m1 '^RESULT ' "$build/$name.log")

  # Receive counters against the model's count of the receive log
  if [ -f "$build/cases/$name/rx.txt" ]; then
    python3 "$root/tb/top/rx_compare.py" --model "$build/model/tgen_model" "$build/cases/$name" \
      >"$build/$name.rx.log" 2>&1
    receive=$(grep -m1 '^RXCHECK ' "$build/$name.rx.log")
    [ "$receive" = "${receive#RXCHECK PASS}" ] && result="${result:-no result line} and ${receive:-no receive check line, see $build/$name.rx.log}"
  fi
  end=$(date +%s)
  if [ "$result" = "RESULT PASS" ]; then
    echo "PASS $name ($((end - begin)) s)"
  else
    echo "FAIL $name ($((end - begin)) s) ${result:-no result line, see $build/$name.log}"
  fi
}
export -f run_one
export build root

# Longest cases first
report=$(
  for name in "${!preset_of[@]}"; do
    preset=${preset_of[$name]}
    limit=$(sed -n 's/^+cycle_limit=//p' "$build/cases/$name/plusargs.txt")
    [ -n "${built[$preset]:-}" ] && echo "$name $preset $((limit - ${preset%_bus}))"
  done | sort -k3 -nr | xargs -r -P "$jobs" -n 3 bash -c 'run_one "$0" "$1"'
)
for name in "${failed_early[@]}"; do
  report+=$'\n'"FAIL $name (prepare: $(tail -1 "$build/$name.prepare.log"))"
done
for name in "${!preset_of[@]}"; do
  [ -n "${built[${preset_of[$name]}]:-}" ] || report+=$'\n'"FAIL $name (simulator not built)"
done

report=$(printf '%s\n' "$report" | grep -v '^$' | sort -k2)
printf '%s\n' "$report"
passed=$(printf '%s\n' "$report" | grep -c '^PASS')
failed=$(printf '%s\n' "$report" | grep -c '^FAIL')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq ${#cases[@]} ]
