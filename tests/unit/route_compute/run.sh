#!/bin/bash
# usage: tests/unit/route_compute/run.sh [RTL_DIR] [BUILD_DIR]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${1:-$root/rtl}
out=${2:-$root/build/unit/route_compute}
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal --top-module route_compute_tb \
  --Mdir "$out/obj" "$rtl/route_compute.sv" "$here/route_compute_tb.sv" > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; exit 1; }
"$out/obj/Vroute_compute_tb"
