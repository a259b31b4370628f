#!/bin/bash
# usage: scripts/scan_shift.sh CHAINS NETLIST [NETLIST...]
# The first netlist holds the top module; partition netlists follow it.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
chains=$1
shift
netlists=$(realpath "$@" | tr "\n" " ")
top=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$1" | head -n 1)
work=${SCAN_WORK:-$root/build/checks/scan_shift_$top}
rm -rf "$work"
mkdir -p "$work/cells"

# CELL MODELS
# The platform models only the RVT cells, so the LVT and SLVT models are
# renamed copies. Sequential cells come from scan_shift_cells.v.
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for vt in R L SL; do
  for model in "$stdcell"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_*.v "$stdcell"/empty.v "$root/scripts/scan_shift_cells.v"; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$work/cells/${vt}_$(basename "$model")"
  done
done

# SCAN FLOP COUNT
yosys -q -p "read_verilog $netlists; hierarchy -top $top; flatten; tee -q -o $work/flops.txt select -count t:SDF*"
flops=$(awk '{print $1}' "$work/flops.txt")

# BUILD AND RUN
defines=""
if grep -q "input reg_clk;" "$1"; then
  defines="+define+REG_CLK"
fi
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
  +define+DUT=$top $defines -GCHAINS=$chains -GFLOPS=$flops -Mdir "$work/obj" \
  "$root/scripts/scan_shift_tb.sv" $netlists "$work"/cells/*.v "$root"/rtl/models/*.sv > "$work/build.log" 2>&1 \
  || { tail -n 20 "$work/build.log"; exit 1; }
"$work/obj/Vscan_shift_tb" | tee "$work/run.log"
