#!/bin/sh
# Usage: layout_picture.sh LEVEL DEF PNG [BLOCK_LEF...]
set -e
if [ $# -lt 3 ]; then
  echo "usage: $0 partition|top DEF PNG [BLOCK_LEF...]" >&2
  exit 2
fi
level=$1
def=$(realpath "$2")
png=$(realpath -m "$3")
shift 3
if [ ! -f "$def" ]; then
  echo "layout_picture: no DEF at $def" >&2
  exit 1
fi
rm -f "$png"
PICTURE_DEF=$def PICTURE_PNG=$png PICTURE_LEFS="$*" PICTURE_WIDTH=${PICTURE_WIDTH:-600} \
PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7} QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -no_init -exit "$(dirname "$0")/layout_picture.tcl"
test -s "$png" || { echo "layout_picture: $png was not written" >&2; exit 1; }
echo "layout_picture: $level picture in $png"
