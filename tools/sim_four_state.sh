#!/bin/bash
# Four-state simulation

set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 BUILD_DIR TOP FILE_LIST [PLUSARGS...]" >&2
  exit 2
fi
build=$1
top=$2
files=$3
shift 3
mkdir -p "$build"

# run the simulator from the list of files and options
exec poppy sim -f "$files" --top "$top" --threads 4 --cache "$build/cache" "$@"
