# THE 1,250 PS REVISION OF MESH_PORT
# The base's sign-off (mesh_port.toml) with the core clock at 1,250 ps: the
# same locked limits, the SDC read with CLK_PERIOD_PS = 1250, the port budgets
# of constraints/budgets.tcl at that period, and the ECO rounds' layout
# (flow/eco_revision.mk, eco/mesh_port/) held against the frozen base.
include = ["signoff/mesh_port.limits.toml", "signoff/mesh_port.sources.toml"]
name = "mesh_port-eco"
design = "designs/mesh_port.json"
patience = 2

[vars]
flow = "build/flow-eco"      # the ECO revision's flow folder (flow/eco_revision.mk)
base = "build/flow"          # the frozen base revision

[files]
synth = "$flow/mesh_port/results/1_2_yosys.v"
odb = "$flow/mesh_port/results/6_final.odb"
gds = "$flow/mesh_port/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mesh_port.sdc"]
vars = { CLK_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/mesh_port.shift.sdc"]
vars = { CLK_PERIOD_PS = "1250" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[allow]]
what = "constant_output"
names = ["va_req_eligible[2]"]
reason = "VC 2 is the escape VC (vc_queue.sv, g_escape): a flit already on the escape channel is never eligible to move to it, so its bit is tied low; the port keeps the per-VC width the top's VC allocator reads"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after floorplan; the RTL ties scan_out low"

# PARTITION BENCH
# The top's bench cannot see the VC allocation ports, so the partition is also driven on its own.
[[extra_bench]]
top = "mesh_port_tb"
files = ["rtl/carnac_pkg.sv", "tb/carnac_ref_pkg.sv", "tb/mesh_port_tb.sv"]
plusargs = ["+test=candidates", "+test=drops"]


# FROZEN BASE
# The ECO rounds may only size cells, swap threshold voltages, add or remove
# buffers and move cells (eco/README.rst): the ports, the logic, the clock
# tree, the pins and the outline stay those of the routed base revision.
[frozen]
start = "$base/mesh_port/results/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the 1,250 ps revision is a timing ECO on the routed base; RTL, floorplan, pins, macros and clock tree are frozen"

# TARGET AND WORKLOAD
# The locked clock entry (1.3 ns, at least 39 ps of setup uncertainty) binds
# first; the revision's own target is this goal on the functional period.
# Power and drop take the workload at the revision's period.
[[goal]]
figure = "period_ns"
max = 1.25

[power]
workload = "test=workload +period_ns=1.25"

# PARTITION PORT BUDGETS
# Derived from the top's budgets in constraints/budgets.tcl at 1,250 ps (CLK_PERIOD_PS); a
# budget is the external part of the cycle, counted from the mean clock
# arrival at the port registers. The switch loop's capture shares (360 and
# 310 ps), the front outputs' launch share (110 ps) and the VC allocation
# outputs' share (170 ps) were set from routes 11 and 12 and top run 3
# (runs/carnac_rtr_budgets.rst). In shift the grants keep their functional
# minimum of 40 ps.
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0, 0.775]
output_ns = [0, 0.775]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0, 0.775]
output_ns = [0, 0.775]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "sa_grant*"
modes = ["func"]
input_ns = [0.04, 0.851]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "sa_out_grant*"
modes = ["func"]
input_ns = [0.04, 0.901]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "sa_credit_avail*"
modes = ["func"]
output_ns = [0, 1.111]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "sa_front*"
modes = ["func"]
output_ns = [0, 1.101]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "xbar_*"
modes = ["func"]
input_ns = [0, 0.411]
output_ns = [0, 0.811]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "va_*"
modes = ["func"]
input_ns = [0, 0.411]
output_ns = [0, 1.041]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0, 0.411]
output_ns = [0, 1.061]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0, 0.411]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "sa_grant*"
modes = ["shift"]
input_ns = [0.04, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "sa_out_grant*"
modes = ["shift"]
input_ns = [0.04, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0, 5.0]
output_ns = [0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
