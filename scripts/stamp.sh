#!/bin/sh
set -eu

# ARGUMENTS: STAMP [-s TEXT]... FILE...
stamp=$1
shift
texts=""
while [ $# -gt 1 ] && [ "$1" = "-s" ]; do
  texts="$texts$2
"
  shift 2
done

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: $file is missing" >&2
    exit 1
  fi
done

hash=$(
  {
    printf '%s' "$texts"
    for file in "$@"; do
      printf '%s ' "$file"
      sha256sum < "$file"
    done
  } | sha256sum | cut -d ' ' -f 1
)

# Leave an unchanged stamp alone, so that make reruns a stage on a change of
# content and never on a change of date alone.
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$hash" > "$stamp"
