#!/bin/sh
set -e
lanes=${1:-8}
suite=${2:-quick}
gap=${3:-20}
seed=${4:-1}
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/banks/lanes$lanes
cases=$root/build/banks/$suite$seed
mkdir -p "$build"

# the package copy carries the lane count under test
sed "s/parameter int SWEEP_LANES = [0-9]*;/parameter int SWEEP_LANES = $lanes;/" \
  "$root/rtl/mce_pkg.sv" > "$build/mce_pkg.sv"

python3 "$root/tests/unit/banks/banks_cases.py" "$cases" --suite "$suite" --seed "$seed"

verilator --binary --timing --assert -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_mce_banks -Mdir "$build/obj" -o tb_mce_banks \
  "$build/mce_pkg.sv" \
  "$root/tb/models/fakeram_256x128.sv" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/mce_clock_gate.sv" \
  "$root/rtl/mce_sram_256x128.sv" \
  "$root/rtl/mce_hist_bin.sv" \
  "$root/rtl/mce_hist_geometry.sv" \
  "$root/rtl/mce_hist.sv" \
  "$root/rtl/mce_sweep_lane.sv" \
  "$root/rtl/mce_sweep.sv" \
  "$root/rtl/mce_blend.sv" \
  "$root/rtl/mce_banks.sv" \
  "$root/tests/unit/banks/tb_mce_banks.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

frames=$(cut -d' ' -f1 "$cases/sizes.txt")
"$build/obj/tb_mce_banks" +cases="$cases" +frames="$frames" +gap="$gap" +verilator+seed+"$seed" ${RESET_AT:+"+reset_at=$RESET_AT"}
