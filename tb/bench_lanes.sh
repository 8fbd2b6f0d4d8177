#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

lanes=${1:-8}
test=${2:-rate8}
name=bench-lanes$lanes
build=build/$name

verdict() {
  echo "$name: $1"
  [ "$1" = PASS ]
  exit
}

for tool in verilator make python3 timeout; do
  command -v $tool > /dev/null || { echo "missing tool: $tool"; verdict FAIL; }
done

mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
bench_files=(tb/fakeram_256x64.sv tests/fourstate/icg_model.sv tb/tynset_tb.sv)
case_files=(tests/cases/$test.stim.hex tests/cases/$test.out.hex tests/cases/$test.fault.hex tests/cases/$test.count.hex)
if [ ${#rtl_files[@]} -eq 0 ]; then
  echo "design.json names no RTL"
  verdict FAIL
fi
for file in "${rtl_files[@]}" "${bench_files[@]}" "${case_files[@]}"; do
  [ -f "$file" ] || { echo "missing file: $file"; verdict FAIL; }
done

rm -rf "$build"
mkdir -p "$build"

# compile
# The bench runs only a few thousand cycles, so it is compiled at -O0, which
# builds in a fraction of the time of an optimized build.
start=$SECONDS
if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DBENCH_LANES=$lanes \
    --top-module tynset_tb -Irtl --Mdir "$build/obj" -j 4 -o bench -CFLAGS -O0 \
    "${rtl_files[@]}" "${bench_files[@]}" > "$build/compile.log" 2>&1; then
  grep -m 5 "%Error" "$build/compile.log" || tail -n 20 "$build/compile.log"
  echo "verilator failed, log in $build/compile.log"
  verdict FAIL
fi
echo "built in $((SECONDS - start)) s"

# simulate
start=$SECONDS
status=0
timeout 120 "$build/obj/bench" +test=$test +period_ns=1.111 > "$build/sim.log" 2>&1 || status=$?
echo "simulated in $((SECONDS - start)) s, log in $build/sim.log"
grep -v "^- " "$build/sim.log"
if [ $status -ne 0 ]; then
  echo "the bench exited with $status"
  verdict FAIL
fi
if grep -q "BENCH FAIL\|%Error\|%Fatal\|file not found" "$build/sim.log" || ! grep -q "^BENCH PASS$" "$build/sim.log"; then
  verdict FAIL
fi
verdict PASS
