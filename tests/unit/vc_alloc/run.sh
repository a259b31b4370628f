#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-$root/rtl}
out=${2:-$root/build/unit/vc_alloc}
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module vc_alloc_tb --Mdir "$out/obj" \
  "$rtl/carnac_pkg.sv" "$rtl/rr_arbiter.sv" "$rtl/vc_alloc.sv" "$rtl/switch_alloc.sv" \
  "$root/tests/unit/vc_alloc/vc_alloc_tb.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/obj/Vvc_alloc_tb" | tee "$out/run.log"
grep -q '^[0-9]* passed, 0 failed$' "$out/run.log"
