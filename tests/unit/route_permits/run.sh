#!/bin/bash
# usage: tests/unit/route_permits/run.sh [RTL_DIR] [BUILD_DIR]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${1:-$root/rtl}
out=${2:-$root/build/unit/route_permits}
mkdir -p "$out"
files="$rtl/carnac_pkg.sv $rtl/models/fakeram7_256x32.sv $rtl/models/fakeregfile_64x64.sv
  $here/../models/ICGx1_ASAP7_75t_R.sv $rtl/lib/buffer_ram.sv $rtl/lib/table_ram.sv $rtl/lib/clock_gate.sv
  $rtl/ecc_encode72.sv $rtl/ecc_decode72.sv $rtl/route_compute.sv $rtl/vc_queue.sv
  $rtl/port_input_credit.sv $rtl/port_input.sv $here/route_permits_tb.sv"
verilator --binary --timing -j 4 -Wno-fatal --top-module route_permits_tb \
  --Mdir "$out/obj" $files > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/obj/Vroute_permits_tb"
