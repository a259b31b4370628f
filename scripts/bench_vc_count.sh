#!/bin/bash
# usage: scripts/bench_vc_count.sh V [RTL_DIR] [BUILD_DIR]
set -euo pipefail
v=$1
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${2:-$root/rtl}" && pwd)
out=${3:-$root/build/bench_vc_count/v$v}
tests="timeout_max escape_hop_down alive_pulse reg_reset_read"

# RTL AT V VCS
rm -rf "$out"
mkdir -p "$out"
cp -r "$rtl" "$out/rtl"
sed -i "s/localparam int VC_COUNT = [0-9]*;/localparam int VC_COUNT = $v;/" "$out/rtl/carnac_pkg.sv"
grep -q "localparam int VC_COUNT = $v;" "$out/rtl/carnac_pkg.sv"

# BUILD
design=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(f for f in design["files"] if f.startswith("rtl/")))
print(" ".join(design["bench"]["files"]))
print(design["clocks"][0]["period_ns"])' "$root/design.json")
rtl_files=$(echo "$design" | sed -n 1p)
bench_files=$(echo "$design" | sed -n 2p)
period=$(echo "$design" | sed -n 3p)
sources="$out/rtl/models/fakeram7_256x32.sv $out/rtl/models/fakeregfile_64x64.sv"
sources="$sources $root/tests/unit/models/ICGx1_ASAP7_75t_R.sv"
for file in $rtl_files; do sources="$sources $out/$file"; done
for file in $bench_files; do sources="$sources $root/$file"; done
verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --top-module carnac_rtr_tb \
  --Mdir "$out/obj" $sources > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; exit 1; }

# RUNS
# The bench reads its data files from the project root.
failed=0
cd "$root"
for test in $tests; do
  "$out/obj/Vcarnac_rtr_tb" +test=$test +period_ns=$period > "$out/$test.log" 2>&1 || true
  last=$(grep -v '^- ' "$out/$test.log" | tail -n 1)
  if grep -q 'BENCH FAIL' "$out/$test.log" || [ "$last" != "BENCH PASS" ]; then
    echo "VC_COUNT $v test=$test: FAIL"
    grep -E '^(ERROR|BENCH FAIL)' "$out/$test.log" | head -n 5
    failed=1
  else
    echo "VC_COUNT $v test=$test: PASS"
  fi
done
exit $failed
