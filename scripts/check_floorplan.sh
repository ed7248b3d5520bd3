#!/bin/sh
# Usage: check_floorplan.sh partition|top FLOORPLAN_DEF PLACED_DEF [BLOCK_LEF...]
if [ $# -lt 3 ]; then
  echo "usage: $0 partition|top FLOORPLAN_DEF PLACED_DEF [BLOCK_LEF...]" >&2
  exit 2
fi
level=$1
floorplan=$2
placed=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
for def in "$floorplan" "$placed"; do
  if [ ! -s "$def" ]; then
    echo "check_floorplan: $level: no DEF at $def" >&2
    exit 1
  fi
done
status=0
for part in floorplan placed; do
  if [ $part = floorplan ]; then def=$floorplan; else def=$placed; fi
  CHECK_LEVEL=$level CHECK_PART=$part CHECK_DEF=$def CHECK_LEFS="$*" FLOW_DIR=$here/../flow \
  PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7} \
    openroad -no_splash -no_init -exit "$here/check_floorplan.tcl" > "$def.check.log" 2>&1
  rc=$?
  grep -E '^(PASS|FAIL|check_floorplan)' "$def.check.log"
  if ! grep -q "^check_floorplan: $level $part: " "$def.check.log"; then
    echo "check_floorplan: $level $part did not finish (exit $rc):" >&2
    tail -3 "$def.check.log" >&2
    status=1
  elif [ $rc -ne 0 ]; then
    status=1
  fi
done
exit $status
