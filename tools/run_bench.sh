#!/bin/sh
# Runs the tile testbench on the RTL in Poppy: tools/run_bench.sh [TEST ...] (default: every run).
set -u
cd "$(dirname "$0")/.."
out=build/bench/poppy
mkdir -p "$out"

list="$out/files.f"
{
  echo "+incdir+tb"
  echo "+incdir+tests/cases"
  echo "rtl/rtr_pkg.sv"
  ls rtl/lib/*.sv models/*.v rtl/part/*.sv rtl/tile/*.sv
  echo "model/rtr_model_pkg.sv"
  echo "tb/rtr_tile_tb.sv"
} > "$list"

tests="${*:-workload forward replica ecc collide backpressure route notify tbase wrap reset candidates}"
status=0
for test in $tests; do
  log="$out/$test.log"
  poppy sim -f "$list" --top rtr_tile_tb --seed 1 "+test=$test" > "$log" 2>&1
  code=$?
  result=$(tail -n 1 "$log")
  if [ $code -ne 0 ] || [ "$result" != "BENCH PASS" ]; then
    status=1
    echo "$test: FAIL ($log)"
  else
    echo "$test: PASS"
  fi
done
exit $status
