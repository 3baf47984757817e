#!/usr/bin/env bash
# Usage: [TOP_SOURCE=DIR] tb/top/run_top.sh timebase|timebase_preset|timebase_long|phy BUILD_DIR [+PLUSARG...]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
name=${1:?usage: run_top.sh timebase|timebase_preset|timebase_long|phy BUILD_DIR [+PLUSARG...]}
out=${2:?usage: run_top.sh timebase|timebase_preset|timebase_long|phy BUILD_DIR [+PLUSARG...]}
shift 2
source=${TOP_SOURCE:-$root}
mkdir -p "$out"
out=$(cd "$out" && pwd)

parameters=()
limit=7200
case $name in
  timebase)        top=tb_timebase_top; arguments=(+ppm=10) ;;
  timebase_preset) top=tb_timebase_top; arguments=(+ppm=10); parameters=(-GCYCLE_PRESET="64'd281474976310656") ;;
  timebase_long)   top=tb_timebase_top; arguments=(+ppm=50 +long=1); limit=14400 ;;
  phy)             top=tb_phy_top; arguments=() ;;
  *) echo "run_top: unknown bench $name" >&2; exit 2 ;;
esac

failed() {
  echo "FAIL $name ($1)"
  exit 1
}

rtl=("$source/rtl/tgen_pkg.sv")
for file in "$source"/rtl/*.sv; do
  [ "$(basename "$file")" = tgen_pkg.sv ] || rtl+=("$file")
done
rtl+=("$source/sim/ecp5_prims.sv" "$source/sim/dp16kd.sv")
[ -f "$source/sim/iologic.sv" ] && rtl+=("$source/sim/iologic.sv")

# IMAGE OF THE TRAFFIC
make -s -C "$source/model" BUILD="$out/model" >"$out/model.log" 2>&1 || failed "model build, see $out/model.log"
"$out/model/tgen_model" image "$root/tests/cases/top_timebase.cfg" >"$out/image.txt" 2>"$out/image.log" ||
  failed "image, see $out/image.log"

# SIMULATOR
verilator --binary --timing --top-module $top --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -O3 --build-jobs 3 -Mdir "$out/obj_$top" -o V$top "${parameters[@]}" \
  "${rtl[@]}" "$here/$top.sv" >"$out/build_$top.log" 2>&1 || failed "simulator build, see $out/build_$top.log"

# RUN
begin=$(date +%s)
timeout "${TOP_TIMEOUT:-$limit}" "$out/obj_$top/V$top" +image="$out/image.txt" "${arguments[@]}" "$@" >"$out/$name.log" 2>&1
code=$?
end=$(date +%s)
result=$(grep -m1 '^RESULT ' "$out/$name.log")
if [ $code -eq 0 ] && [ "$result" = "RESULT PASS" ]; then
  echo "PASS $name ($((end - begin)) s)"
else
  failed "$((end - begin)) s, ${result:-no result line, exit $code}, see $out/$name.log"
fi
