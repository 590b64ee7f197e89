#!/bin/sh
set -e
tiles=${1:-1}
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/banks/lane$tiles
mkdir -p "$build"
verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_mce_sweep_lane -GTILES="$tiles" -Mdir "$build/obj" -o tb_mce_sweep_lane \
  "$root/rtl/mce_sweep_lane.sv" "$root/tests/unit/banks/tb_mce_sweep_lane.sv" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }
"$build/obj/tb_mce_sweep_lane"
