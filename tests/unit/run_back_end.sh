#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/lane_unit
simulator=${1:-verilator}
failures=0

cd "$root"
mkdir -p "$work"
tests/models/make_sram_model.sh "$work/fakeram_256x128.v"

# Icarus cannot parse the edge-sensitive paths in the model's specify block.
sed '/^ *specify/,/^ *endspecify/d' "$work/fakeram_256x128.v" > "$work/fakeram_256x128_icarus.v"

lane_rtl="rtl/lane.sv rtl/sram_256x128.sv rtl/clock_gate.sv tests/models/icg_cell.sv $work/fakeram_256x128.v"
port_rtl="rtl/output_port.sv rtl/clock_gate.sv tests/models/icg_cell.sv"

# LINT
verilator --lint-only -Wall -Wno-fatal tests/unit/kit_models.vlt $lane_rtl --top-module lane
verilator --lint-only -Wall -Wno-fatal tests/unit/kit_models.vlt $port_rtl --top-module output_port

if [ "$simulator" = icarus ]; then
  lane_rtl=$(echo "$lane_rtl" | sed 's/fakeram_256x128.v/fakeram_256x128_icarus.v/')
fi

# BENCHES
run_bench() {
  bench=$1
  size=$2
  shift 2
  if [ "$simulator" = icarus ]; then
    iverilog -g2012 -s "$bench" -P"$bench.$size" -o "$work/$bench.vvp" "$@"
    vvp -n "$work/$bench.vvp" > "$work/$bench.log"
  else
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
      -Mdir "$work/$bench" -o "$bench" tests/unit/kit_models.vlt "$@" > "$work/$bench.build.log"
    "$work/$bench/$bench" > "$work/$bench.log"
  fi
  grep "^$bench:" "$work/$bench.log" || true
  if grep -q "^PASS $bench" "$work/$bench.log"; then
    echo "PASS $bench ($simulator)"
  else
    grep "ERROR" "$work/$bench.log" | head -5 || true
    echo "FAIL $bench ($simulator), log in $work/$bench.log"
    failures=$((failures + 1))
  fi
}

run_bench lane_bench JOB_POINTS=400 tests/unit/point_reference.sv tests/unit/lane_bench.sv $lane_rtl
run_bench output_port_bench CYCLES=20000 tests/unit/output_port_bench.sv $port_rtl
run_bench back_end_bench JOB_POINTS=301 tests/unit/point_reference.sv tests/unit/back_end_bench.sv $lane_rtl rtl/output_port.sv

[ "$failures" -eq 0 ]
