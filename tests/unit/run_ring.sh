#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-all}
out=$root/build/ring
mkdir -p "$out"

case $mode in
  all|verilator|four-state) ;;
  *)
    echo "run_ring.sh: unknown mode '$mode' (all, verilator or four-state)"
    exit 2
    ;;
esac

list=$out/ring.f
: > "$list"
for file in \
  rtl/fec_pkg.sv \
  rtl/synchronizer.sv \
  rtl/clock_gate.sv \
  rtl/ring_event_counter.sv \
  rtl/ring_bridge.sv \
  rtl/ring_part_regs.sv \
  rtl/ring_hub_regs.sv \
  rtl/ring_node.sv \
  rtl/ring_hub.sv \
  tb/models/ICGx1_ASAP7_75t_R.v \
  tests/unit/ring_tb.sv
do
  echo "$root/$file" >> "$list"
done

failed=0

# A run passes only if the simulator exits 0 and the bench printed BENCH PASS.
check_run() {
  local name=$1 code=$2 log=$3
  if [[ $code -eq 0 ]] && grep -q '^BENCH PASS' "$log"; then
    echo "ring bench, $name: PASS ($log)"
  else
    echo "ring bench, $name: FAIL, exit $code ($log)"
    grep -E 'ERROR|BENCH FAIL' "$log" | head -20 || true
    failed=1
  fi
}

if [[ $mode == all || $mode == verilator ]]; then
  if verilator --binary --timing -j 2 --timescale 1ps/100fs --no-sched-zero-delay \
      -Wno-LATCH --top-module ring_tb -Mdir "$out/verilator" -f "$list" \
      > "$out/verilator_build.log" 2>&1; then
    code=0
    "$out/verilator/Vring_tb" > "$out/verilator.log" 2>&1 || code=$?
    check_run Verilator $code "$out/verilator.log"
  else
    echo "ring bench, Verilator: build failed ($out/verilator_build.log)"
    failed=1
  fi
fi

# FOUR_STATE_SIM comes from tools/tools.mk through make.
if [[ $mode == all || $mode == four-state ]]; then
  if [[ -z ${FOUR_STATE_SIM:-} ]]; then
    echo "ring bench, four-state: cannot run, FOUR_STATE_SIM is not set (run it through make)"
    failed=1
  else
    code=0
    $FOUR_STATE_SIM -f "$list" --top ring_tb > "$out/four_state.log" 2>&1 || code=$?
    check_run four-state $code "$out/four_state.log"
  fi
fi

exit $failed
