# Carnac-RTR

Carnac-RTR is the five-port fault-tolerant wormhole router of one compute
tile, in ASAP7. Four mesh ports take 576-bit SEC-DED protected flits with
credit flow control and three virtual channels each (two minimal-adaptive,
one escape VC on an up*/down* table), and a local port and a 12-bit register
port serve the tile. It is built as two hardened levels: the partition
`mesh_port`, placed four times, and the top `carnac_rtr` with the crossbar,
the VC and switch allocators, the local port and the register block. The
specification is in `doc/` (start with `doc/index.rst`).

<img src="runs/carnac_rtr_place.png" width="260" alt="carnac_rtr placement: four mesh_port instances around the crossbar, u_local's SRAMs against the southwest notch">

This revision is at the first physical pass: the RTL is frozen (below),
the partition has its clock tree and is being taken through detailed
routing, and the top has been taken through its clock tree and global
route on trial views of the partition. Neither level has a GDS or a full
`signoff run` yet, and nothing is signed off.

## RTL freeze

The RTL is frozen at the RTL of commit `bae9c50` (the second review's
cases R12 to R17), declared by the commit that adds this section. From here
an RTL change needs a reason from a report, a review or a failing test,
named in its commit. Coverage runs in CI from the freeze on: 100% of lines
(566 of 566) and 99.2% of branches (237 of 239) over all bench runs
(`signoff run --only coverage`, on `5221203`).

## Targets and results

Each figure names its run; the run records are in `runs/` and the table of
runs in `runs/runs.rst`. Placement figures are from commit `d570e54` and
`18a2783` (previous records), the clock-tree and routing figures from the
commits `5221203` and `6eb83a7` of this pass, the bench and mutation
figures from CI on `6eb83a7`. Timing is at the slow corner for setup and
the fast for hold, with 5% OCV (10% on the typical-only SRAM views), so the
figures are estimates until extracted and signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock, base | 1,300 ps | partition at global route: setup -49.5 ps (grant into an SRAM read address), hold met; top trial at global route: setup -65.5 ps (a partition's scan input in functional mode), hold met | [mesh_port route](runs/mesh_port_route.rst) route 5, [carnac_rtr route](runs/carnac_rtr_route.rst) |
| core clock, eco | 1,250 ps | not run on a routed database | — |
| top placed timing | within about 5% of 1,300 ps | -12.6 ps, switch loop +55.7 ps (placed top with pre-tree views) | [carnac_rtr placement](runs/carnac_rtr_place.rst) |
| clock tree, partition | registers on port paths within 30 ps of the mean (ASAP7) | register spread 31 ps (p5 to p95) at the fast corner, branch means within 6 ps; 1,350 hold buffers | [mesh_port clock tree](runs/mesh_port_cts.rst) |
| clock tree, top | balanced against the partitions' trees | branch means 364.7 to 372.1 ps (fast) with the partitions' tree counted; 5,156 hold buffers | [carnac_rtr route](runs/carnac_rtr_route.rst) |
| routing | partition M1-M6, top M1-M7, no overflow | partition: global route without overflow, detailed routing running at this commit; top trial: global route without overflow, detailed routing stopped in its first pass | [mesh_port route](runs/mesh_port_route.rst), [carnac_rtr route](runs/carnac_rtr_route.rst) |
| throughput | 1 flit per cycle per port (goal 0.99) | 1.000, lowest of five inputs, derangement workload | bench `test=workload` |
| head latency | at most 8 cycles | 7 cycles | bench `test=latency` |
| all-to-all | 5 grants per cycle | 5.000 from reset and after two random histories | bench `test=all_to_all` |
| single-flit stream | 1 flit per cycle | 1.000 on an adaptive VC and 1.000 on the escape VC | bench `test=single_flit,escape_stream` |
| partition utilization | 52% | 55% at placement | [mesh_port placement](runs/mesh_port_place.rst), CI |
| SLVT share | at most 32% per level | 13.7% in the placed partition, 14.2% in the placed top trial | `cell_counts.tcl`, own check |
| channels | at most 12 um | four of 3.62 um between `u_port_s` and `u_local`'s SRAMs (`scripts/check_layout.tcl`) | own check |
| cells (estimate) | partition about 20,000, top about 18,000 | 19,202 and 26,498 at `VC_COUNT` 3 (first synthesis) | [VC_COUNT sizing](runs/vc_count.rst) |
| scan chains | at most about 1,000 flops | partition four of 927 (shift simulation passes in CI); top eight of 874 and 875 | own check |
| GDS, IR drop, DRC, LVS, full sign-off | see the requirements | not reached | — |

## Closed and open

Closed: the specification and interface with the review cases R1 to R17,
two Murphi models, the full RTL at `VC_COUNT` 3 (frozen), the testbench
with 18 tests in 12 runs (all pass through `signoff`, with its mutation and
coverage checks), unit benches, constraints by mode for both levels, both
levels placed at 1,300 ps within about 5%, the early sign-off of both
levels, the partition's clock tree (own trunk and branch balance in place
of the stock tree's 90 ps of skew), global routing of the partition and
of the top trial without overflow, and the SRAM pin access that stopped the
partition's detailed router (DRT-0255 at two column phases; the third
phase passes the router's first passes). The own checks (scan shift through every chain,
four-state reset check, SLVT share, channel widths, flat-timing file check)
run in CI and each is seen failing on a bad input.

Open, each with its figure in `signoff/pending` or its run record:

- detailed routing, fill and GDS of both levels, and so IR drop, DRC, LVS
  and the full `signoff run` of each level; `make signoff` is written but
  has not been run through;
- flat timing across the hierarchy (`scripts/flat_timing.tcl`, `make
  flat-timing`) needs both levels' sign-off outputs and has not run;
- the grant paths into the partition miss setup by 40 to 70 ps once the
  tree is built: their budgets were set with ideal clocks, and 5% OCV on
  both ends of a 300 ps tree takes about 30 ps;
- the top's tree reaches its registers at about 370 ps (fast), since the
  partition pins are clocked ahead by the partitions' own 215 ps;
- partition utilization 55% against 52%;
- the top's ECO margin for the 1,250 ps revision (52 ps) is not reached;
- uniform random load reaches 0.670 flits per cycle per port against the
  0.985 of the plan review's model (R3); no target binds it;
- about one in eight random switch-pointer histories settles at 4.2 grants
  per cycle under all-to-all traffic instead of 5;
- the mutation check's six survivors (`runs/mutants.rst`);
- the locked `cells` limits are twice the requirements' estimates.

Nothing here is signed off: only a `SIGNOFF PASS` of the full run at every
level would be.

## Using it

Tools the project needs, all on the build machine's image: the project's
sign-off command `signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`, asap7
platform), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog
(the reset check), and `rumur` for the models.

| command | what it does |
|---|---|
| `.ci/run` (`make ci`) | the test command: unit benches; lock, design, bench, coverage and mutants on the top through `signoff`; the partition through placement with its CI checks, the floorplan check and the own DFT and layout checks (each also run on its bad input); the top's synthesis; `signoff run --early` on both levels |
| `make bench` | lock, design and bench on both levels |
| `make unit` | the unit benches in `tests/unit` |
| `make mesh_port-place`, `make carnac_rtr-place` | placement of each level, results in `build/flow/<level>/` |
| `make carnac_rtr-top-report` | the top's placement with loop, crossbar and congestion reports |
| `make mesh_port-abstract` | the partition's LEF and slow, typical and fast Liberty for the top |
| `make <level>-dft-layout` | scan shift, reset check and layout check on a level's database (`CHECK_STAGE`, default `3_place`) |
| `make signoff` | both levels to GDS, own checks, `signoff run` on each and the flat timing; not yet run through (see above) |
| `make flat-timing` | flat timing of both levels from their sign-off outputs, one corner a session |
| `make model` | the Murphi models (outside CI) |
| `scripts/vc_count.sh V` | the cell counts behind the `VC_COUNT` choice |

`build/` holds every result and is never committed.
