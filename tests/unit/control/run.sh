#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/control}
jobs=${JOBS:-2}
cases=${CASES:-"frames errors saturation reset random1 random2 random3"}
mkdir -p "$build"

rtl="$root/rtl/mce_pkg.sv $root/rtl/mce_ingress.sv $root/rtl/mce_seq.sv $root/rtl/mce_egress.sv"
flags="--binary --timing -j $jobs -Wall -Wno-fatal -Wno-UNUSEDPARAM -Wno-DECLFILENAME"

build_bench() {
  local top=$1
  verilator $flags --top-module "$top" -Mdir "$build/obj_$top" -o "$top" \
    $rtl "$here/$top.sv" > "$build/$top.build.log" 2>&1 || {
    tail -20 "$build/$top.build.log"
    echo "build of $top failed"
    exit 1
  }
}

passed=0
failed=0

record() {
  if "$@"; then
    passed=$((passed + 1))
  else
    echo "FAIL: $*"
    failed=$((failed + 1))
  fi
}

build_bench tb_ingress
build_bench tb_seq
build_bench tb_system

# ingress against the model's stream rules, with and without backpressure
run_ingress() {
  local name=$1 valid=$2 ready=$3 seed=$4
  local log="$build/ingress_${name}_${valid}_${ready}.log"
  "$build/obj_tb_ingress/tb_ingress" +verilator+seed+$seed +beats="$build/$name.hex" +log="$log" \
    +valid=$valid +ready=$ready > "$log.out" 2>&1 || { cat "$log.out"; return 1; }
  python3 "$here/check_ingress.py" "$build/$name.hex" "$log"
}

# ingress, sequencer and egress in a loop that returns pass two as the output frame
run_system() {
  local name=$1 valid=$2 ready=$3 out=$4 seed=$5
  local result="$build/system_${name}_${valid}_${ready}_${out}.hex"
  local reset=() resume=()
  if [ -f "$build/$name.hex.reset" ]; then
    read -r reset_beat resume_beat < "$build/$name.hex.reset"
    reset=(+reset_beat=$reset_beat +resume=$resume_beat)
    resume=(--resume "$resume_beat")
  fi
  "$build/obj_tb_system/tb_system" +verilator+seed+$seed +beats="$build/$name.hex" +result="$result" \
    +valid=$valid +ready=$ready +out=$out "${reset[@]}" > "$result.out" 2>&1 || { cat "$result.out"; return 1; }
  grep -h "^system" "$result.out" || true
  python3 "$here/check_system.py" "$build/$name.hex" "$result" "${resume[@]}"
}

for name in $cases; do
  rm -f "$build/$name.hex.reset"
  python3 "$here/streams.py" "$name" "$build/$name.hex"
  record run_ingress "$name" 100 100 1
  record run_ingress "$name" 60 40 2
  record run_system "$name" 100 100 100 3
  record run_system "$name" 70 50 30 4
done

# the largest frame, once, for the position counters at their ends
if [ -z "${CASES:-}" ]; then
  python3 "$here/streams.py" large "$build/large.hex"
  record run_ingress large 100 100 5
fi

record "$build/obj_tb_seq/tb_seq"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
