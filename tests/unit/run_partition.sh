#!/bin/sh
# Usage: tests/unit/run_partition.sh [two-state|four-state] [+plusarg ...]
#
# two-state builds the partition testbench with Verilator and, without plusargs, runs the
# regression list below. four-state runs one short case in the four-state simulator, whose
# command comes from FOUR_STATE_SIM (set by tools/tools.mk when run through make) and is
# called as: $FOUR_STATE_SIM FILELIST TOP PLUSARGS.
# CASES may name another folder of test cases, and CORE_SOURCES other sources for the core.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

mode=${1:-two-state}
[ $# -gt 0 ] && shift

work=build/partition/bench
mkdir -p "$work"

cases=${CASES:-tests/cases}
core_sources=${CORE_SOURCES:-"rtl/fec_core.sv $(ls rtl/core_*.sv 2>/dev/null | tr '\n' ' ')"}

# SOURCES
filelist=$work/sources.f
{
  echo rtl/fec_pkg.sv
  echo rtl/clock_gate.sv
  echo rtl/synchronizer.sv
  echo rtl/sram_256x64.sv
  for file in rtl/part_*.sv rtl/ring_node.sv rtl/ring_bridge.sv rtl/ring_part_regs.sv rtl/ring_event_counter.sv $core_sources; do
    echo "$file"
  done
  echo rtl/fec_partition.sv
  echo tb/models/fakeram_256x64.v
  echo tb/models/ICGx1_ASAP7_75t_R.v
  echo tests/unit/partition_tb.sv
} > "$filelist"

for file in $(cat "$filelist") "$cases/frames.hex" "$cases/frames_out.hex" "$cases/frames_out_alt.hex"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "BENCH FAIL"
    exit 1
  fi
done

# One run of the testbench; its log must end in BENCH PASS.
run_case() {
  name=$1
  shift
  log=$work/$name.log
  echo "== $name $*"
  "$@" > "$log" 2>&1 || true
  grep -v '^frame \|^- ' "$log" | tail -3
  grep -q '^BENCH PASS' "$log"
}

case "$mode" in
  two-state)
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module partition_tb -Mdir "$work/obj" -f "$filelist" -o partition_tb > "$work/build.log" 2>&1 || {
      tail -20 "$work/build.log"
      echo "BENCH FAIL"
      exit 1
    }
    bench="$work/obj/partition_tb +frames=$cases/frames.hex"
    expect=+expect=$cases/frames_out.hex
    if [ $# -gt 0 ]; then
      run_case custom $bench "$@" $expect
    else
      run_case throughput $bench $expect +count=12
      run_case all_frames $bench $expect +count=36
      run_case gaps_and_stalls $bench $expect +count=6 +gaps +slow
      run_case core_reset $bench $expect +count=8 +core_reset_at=30000
      run_case ring_reset $bench $expect +count=4 +ring_reset_at=20000
      run_case weights $bench +count=6 +weights=alternate +expect=$cases/frames_out_alt.hex
    fi
    ;;
  four-state)
    if [ -z "${FOUR_STATE_SIM:-}" ]; then
      echo "FOUR_STATE_SIM is not set: run this through make"
      echo "BENCH FAIL"
      exit 1
    fi
    if [ $# -gt 0 ]; then
      run_case four_state $FOUR_STATE_SIM "$filelist" partition_tb "$@"
    else
      run_case four_state $FOUR_STATE_SIM "$filelist" partition_tb +frames=$cases/frames.hex \
        +expect=$cases/frames_out.hex +count=2
    fi
    ;;
  *)
    echo "unknown mode $mode"
    exit 1
    ;;
esac
