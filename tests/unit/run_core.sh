#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
cases=${1:-tests/cases}
work=build/core/unit
mkdir -p "$work"

for name in core_in core_ctl core_out; do
  if [ ! -f "$cases/$name.hex" ]; then
    echo "missing $cases/$name.hex"
    echo "BENCH FAIL"
    exit 1
  fi
done

{
  echo rtl/fec_pkg.sv
  echo rtl/clock_gate.sv
  ls rtl/core_*.sv
  echo rtl/fec_core.sv
  ls tb/models/*.v
  echo tests/unit/core_tb.sv
} > "$work/core_tb.f"

status=0

# VERILATOR
if verilator --binary --timing -Wno-fatal --top-module core_tb -Mdir "$work/verilator" -j 4 \
    -f "$work/core_tb.f" > "$work/verilator_build.log" 2>&1; then
  "$work/verilator/Vcore_tb" "+cases=$cases" > "$work/verilator.log" 2>&1
  grep -E "codewords checked|^BENCH" "$work/verilator.log" | sed "s/^/verilator: /"
  grep -q '^BENCH PASS' "$work/verilator.log" || status=1
else
  echo "verilator: build failed, see $work/verilator_build.log"
  status=1
fi

# FOUR-STATE SIMULATOR
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "four-state: FOUR_STATE_SIM is not set; run through make"
  status=1
else
  $FOUR_STATE_SIM -f "$work/core_tb.f" --top core_tb "+cases=$cases" > "$work/four_state.log" 2>&1
  grep -E "codewords checked|^BENCH" "$work/four_state.log" | sed "s/^/four-state: /"
  grep -q '^BENCH PASS' "$work/four_state.log" || status=1
fi

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
