#!/usr/bin/env python3
# usage: scripts/reset_check.py NETLIST [NETLIST...]
# The first netlist holds the top module; partition netlists follow it.
import os
import pathlib
import re
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent
netlists = [str(pathlib.Path(name).resolve()) for name in sys.argv[1:]]
text = pathlib.Path(netlists[0]).read_text()
top = re.search(r"^module (\w+)", text, re.M).group(1)
header = text[: text.index("endmodule")]
ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;", header, re.M)
work = pathlib.Path(os.environ.get("RESET_WORK", root / "build" / "checks" / f"reset_{top}"))
(work / "cells").mkdir(parents=True, exist_ok=True)

# CELL MODELS
# The platform models only the RVT cells, so the LVT and SLVT models are
# renamed copies.
stdcell = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
models = sorted(stdcell.glob("asap7sc7p5t_*.v")) + [stdcell / "empty.v"]
cells = []
for vt in ("R", "L", "SL"):
    for model in models:
        copy = work / "cells" / f"{vt}_{model.name}"
        copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", model.read_text()))
        cells.append(str(copy))

# TIMING AND CONTROL OUTPUTS
# At power-up both resets are held together for four edges of the slower
# clock, reg_clk, as the interface requires, and every other input stays at 0. Outputs are sampled at every
# falling clk edge after the release of their own reset, reg_* after
# reg_rst_n and the rest after rst_n, until 32 cycles after the last release.
periods = {"clk": 1300, "reg_clk": 10000}
resets = {"rst_n": "clk", "reg_rst_n": "reg_clk"}
assert_edges = 4
run_cycles = 32
control = re.compile(r"_(valid|head|tail|vc|alive|ack|link_up|eligible|credit_avail)$")

# TESTBENCH
lines = ["`timescale 1ps/1ps", "module reset_check_tb;"]
checked = []
for direction, width, name in ports:
    if direction == "input":
        lines.append(f"  reg {width} {name} = 0;")
    else:
        lines.append(f"  wire {width} {name};")
        if control.search(name):
            checked.append(name)
lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
names = {name for _, _, name in ports}
for clock, period in periods.items():
    if clock in names:
        lines.append(f"  always #{period // 2} {clock} = ~{clock};")
for reset, clock in resets.items():
    if reset in names:
        slow_clock = "reg_clk" if "reg_clk" in names else clock
        lines.append(f"  initial begin repeat ({assert_edges}) @(posedge {slow_clock}); {reset} <= 1; end")
for name in checked:
    enable = "reg_rst_n" if name.startswith("reg_") and "reg_rst_n" in names else "rst_n"
    lines.append(f"  integer samples_{name} = 0, unknown_{name} = 0;")
    lines.append(f"  always @(negedge clk) if ({enable}) begin samples_{name} = samples_{name} + 1;"
                 f" if ((^{name}) === 1'bx) unknown_{name} = unknown_{name} + 1; end")
released = " && ".join(reset for reset in resets if reset in names)
lines.append(f"  initial begin wait ({released}); repeat ({run_cycles}) @(negedge clk);")
for name in checked:
    lines.append(f'    $display("{name}: %0d of %0d samples unknown", unknown_{name}, samples_{name});')
lines += ["    $finish;", "  end", "endmodule"]
(work / "reset_check_tb.v").write_text("\n".join(lines) + "\n")

# BUILD AND RUN
sources = [str(work / "reset_check_tb.v")] + netlists + cells + [str(path) for path in sorted((root / "rtl/models").glob("*.sv"))]
subprocess.run(["iverilog", "-g2012", "-s", "reset_check_tb", "-o", str(work / "reset_check.vvp")] + sources,
               check=True, stdout=subprocess.DEVNULL, stderr=open(work / "build.log", "w"))
report = subprocess.run(["vvp", "-n", str(work / "reset_check.vvp")], check=True, capture_output=True, text=True).stdout
(work / "run.log").write_text(report)

# REPORT
failed = 0
for unknown, samples, name in ((int(u), int(s), n) for n, u, s in re.findall(r"^(\w+): (\d+) of (\d+) samples", report, re.M)):
    bad = unknown > 0 or samples == 0
    failed += bad
    print(f"{name}: {unknown} of {samples} samples unknown, {'FAIL' if bad else 'PASS'}")
print(f"reset check {top}: {len(checked) - failed} passed, {failed} failed")
sys.exit(1 if failed or not checked else 0)
