#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

build=build/tb/verilator
mkdir -p "$build"

timeout 3600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module sangli_mma_tb -j 4 --Mdir "$build" -o sim \
  rtl/*.sv tb/models/*.v -f tb/bench.f > "$build/build.log" 2>&1 ||
  { tail -20 "$build/build.log"; exit 1; }

# one run a line, or one run an argument
runs="+test=workload
+test=random +seed=1
+test=random +seed=2
+test=special
+test=backpressure +seed=3
+test=lanes
+test=illegal +seed=4
+test=core_reset
+test=ring_reset
+test=status_window
+test=ring_frame
+test=ordering"
[ $# -gt 0 ] && runs=$(printf '%s\n' "$@")

echo "$runs" | while read -r run; do
  log="$build/$(echo "$run" | tr -d '+' | tr ' ' ',').log"
  start=$(date +%s.%N)
  timeout 120 "$build/sim" $run +period_ns=1.25 > "$log" 2>&1 || true
  printf '%-30s %5.2f s  %s\n' "$run" "$(echo "$(date +%s.%N) - $start" | bc)" \
    "$(grep -v '^- ' "$log" | tail -1)"
  grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" || echo "$run" >> "$build/failed"
done
[ ! -s "$build/failed" ] || { rm -f "$build/failed"; exit 1; }
