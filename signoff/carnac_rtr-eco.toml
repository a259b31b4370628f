# THE 1,250 PS REVISION OF CARNAC_RTR
# The base's sign-off (carnac_rtr.toml) with the core clock at 1,250 ps: the
# same locked limits, the SDC read with CLK_PERIOD_PS = 1250, the partition's
# ECO views, and the top's ECO rounds (flow/eco_revision.mk, eco/carnac_rtr/)
# held against the frozen base.
include = "signoff/carnac_rtr.limits.toml"
name = "carnac_rtr-eco"
design = "$design"
patience = 4

[vars]
flow = "build/flow-eco"      # the ECO revision's flow folder (flow/eco_revision.mk), the partition's ECO views too
base = "build/flow"          # the frozen base revision
design = "design.json"       # make ci-bench runs coverage and mutants on a copy without the failing pointer test

[files]
synth = "$flow/carnac_rtr/results/1_2_yosys.v"
odb = "$flow/carnac_rtr/results/6_final.odb"
gds = "$flow/carnac_rtr/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/carnac_rtr.sdc"]
vars = { CLK_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/carnac_rtr.shift.sdc"]
vars = { CLK_PERIOD_PS = "1250" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "mesh_port"
lef = "$flow/mesh_port/results/mesh_port.lef"
gds = "$flow/mesh_port/results/6_final.gds"
lib = { slow = "$flow/mesh_port/results/mesh_port_slow.lib", typical = "$flow/mesh_port/results/mesh_port_typical.lib", fast = "$flow/mesh_port/results/mesh_port_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after floorplan; the RTL ties scan_out low"

# FROZEN BASE
# The ECO rounds may only size cells, swap threshold voltages, add or remove
# buffers and move cells (eco/README.rst): the ports, the logic, the clock
# tree, the pins and the outline stay those of the routed base revision.
[frozen]
start = "$base/carnac_rtr/results/6_final.odb"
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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["local_out_vc[2]"]
reason = "the VC number is three bits wide for up to six VCs; with VC_COUNT = 3 the numbers are 0 to 2 and bit 2 is always low"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, so its two low bits are ignored (interface table)"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.done", "u_reg_fe.core_request"]
reason = "register port handshake levels, each into a sync_2ff (u_reg_core.u_request_sync, u_reg_fe.u_done_sync)"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_rst_reg.stage1", "u_rst_reg.stage2"]
modes = ["func"]
reason = "register port reset, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage1", "u_rst_core.stage2"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.read_data"]
to = ["u_reg_fe.reg_rdata"]
reason = "read data changes only where done rises and holds while done is high; a core reset clears done but keeps the read data, and the core starts no access in the 64 cycles after it, longer than the three reg_clk edges in which the done synchronizer can still show the old done; reg_rdata captures it once the synchronizer has risen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_fe.core_write", "u_reg_fe.core_write_data", "u_reg_fe.core_address"]
to = ["u_reg_core.tbl_we", "u_reg_core.tbl_wdata", "u_reg_core.address_q"]
reason = "access fields hold while the request is high and are sampled once the request synchronizer has risen"

# PORT BUDGETS BEYOND THE LOCKED ONES
# Scan ports take the local port's 35% in func, as they sit beside it on the
# notch's inner edge; every port keeps half of the tester cycle each way in
# shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0, 0.4375]
output_ns = [0, 0.4375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0, 5.0]
output_ns = [0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
