#!/bin/sh
# ============================================================================
# stamp.sh  Rewrite a stage stamp when its inputs' content changes
# ============================================================================
# Usage: stamp.sh STAMP FILE... [-- TEXT...]
#
# The digest covers each input's file name and content, not its folder, so
# that a build folder moved or named by another path keeps its stamps.

set -eu
stamp=$1
shift

digest=$(
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
      echo "stamp.sh: missing input $1" >&2
      exit 1
    fi
    printf '%s ' "$(basename "$1")"
    sha256sum < "$1"
    shift
  done
  if [ $# -gt 0 ]; then
    shift
    printf 'text %s\n' "$*"
  fi
)
digest=$(printf '%s\n' "$digest" | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  printf '%s\n' "$digest" > "$stamp"
  echo "stamp: $stamp changed"
fi
