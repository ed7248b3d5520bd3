#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/top/units
seed=${SEED:-1}
mkdir -p "$out"

sources="rtl/fec_pkg.sv rtl/synchronizer.sv rtl/clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v
rtl/top_reset.sv rtl/top_llr_input.sv rtl/top_distributor.sv rtl/top_spine_column.sv
rtl/top_partition_port.sv rtl/top_spine.sv rtl/top_output_fifo.sv rtl/top_collector.sv
tests/unit/top_units_tb.sv"

# TWO-STATE RUN
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module top_units_tb -Mdir "$out/verilator" $sources > "$out/verilator_build.log" 2>&1 \
  || { tail -20 "$out/verilator_build.log"; exit 1; }
status=0
"$out/verilator/Vtop_units_tb" +verilator+seed+"$seed" > "$out/verilator.log" 2>&1 || status=$?
grep -E 'FAIL|^frames checked' "$out/verilator.log" | head -20
[ "$status" -eq 0 ] && grep -q '^TOP UNITS PASS' "$out/verilator.log"

# FOUR-STATE RUN
# The simulator's command comes from tools/tools.mk through make, so a run without it fails.
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "FOUR_STATE_SIM is not set: run this through make"
  exit 1
fi
status=0
$FOUR_STATE_SIM --timescale 1ns/1ps --top top_units_tb --seed "$seed" $sources > "$out/four_state.log" 2>&1 || status=$?
grep -E 'FAIL|ERROR|^frames checked' "$out/four_state.log" | head -20
[ "$status" -eq 0 ] && grep -q '^TOP UNITS PASS' "$out/four_state.log"
