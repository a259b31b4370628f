#!/bin/bash
# usage: tests/unit/reset_sync/run.sh [RTL_DIR] [BUILD_DIR]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${1:-$root/rtl}
out=${2:-$root/build/unit/reset_sync}
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal --top-module reset_sync_tb \
  --Mdir "$out/obj" "$rtl/lib/reset_sync.sv" "$here/reset_sync_tb.sv" > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; exit 1; }
"$out/obj/Vreset_sync_tb"
