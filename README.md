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

This revision is at the trial-netlist stage with the first clock-tree
attempts: both levels are placed at 1,300 ps; the partition's clock tree and
routing do not close yet, and nothing is signed off.

## Targets and results

The partition's figures come from commit `d570e54` (RTL of `bae9c50`), the
top's from the same design with the 36 um corridors of the commit that adds
this sentence, each from a clean build (`make carnac_rtr-top-report`), the
bench and mutation figures from CI on `31cf7ad`, the clock
tree from the run recorded in `runs/mesh_port_cts.rst`. Placement figures are
at the slow corner with 5% OCV, 10% on the SRAMs and 39 ps uncertainty,
ideal clocks, and rest on the SRAMs' typical-only views, so they are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, base | 1,300 ps | partition placed WNS -0.09 ps (one endpoint); top placed WNS -12.6 ps | [mesh_port](runs/mesh_port_place.rst), [carnac_rtr](runs/carnac_rtr_place.rst) |
| core clock, eco | 1,250 ps | partition placed WNS -0.09 ps (budgets fixed in ps) | [mesh_port](runs/mesh_port_place.rst) |
| top placed timing | within about 5% of 1,300 ps | -12.6 ps, TNS -0.01 ns; switch loop +55.7 ps (864 ps of top logic); global-route estimate 11 overflows, -84.6 ps with its parasitics | [carnac_rtr placement](runs/carnac_rtr_place.rst) |
| throughput | 1 flit per cycle per port (goal 0.99) | 1.000, lowest of five inputs, derangement workload | bench `test=workload` |
| head latency | at most 8 cycles | 7 cycles | bench `test=latency` |
| all-to-all | 5 grants per cycle | 5.000 from reset and after two random histories | bench `test=all_to_all` |
| single-flit stream | 1 flit per cycle | 1.000 on an adaptive VC and 1.000 on the escape VC | bench `test=single_flit,escape_stream` |
| partition utilization | 52% | 55% at placement | [mesh_port placement](runs/mesh_port_place.rst) |
| SLVT share | at most 32% per level | 13.6% in the placed partition, 14.1% in the placed top (`scripts/check_layout.tcl`) | own check |
| channels | at most 12 um | four of 3.62 um between `u_port_s` and `u_local`'s SRAMs (`scripts/check_layout.tcl`) | own check |
| cells (estimate) | partition about 20,000, top about 18,000 | 19,202 and 26,498 at `VC_COUNT` 3 (first synthesis) | [VC_COUNT sizing](runs/vc_count.rst) |
| scan chains | at most about 1,000 flops | partition four of 927 (shift simulation passes); top eight of 874 and 875 (not yet simulated) | own check |
| clock tree, routing, GDS, IR drop, DRC, LVS | see the requirements | partition tree: hold -56.4 ps after repair, routing stopped at 6,342 overflows; top not run | [mesh_port clock tree](runs/mesh_port_cts.rst) |

## Closed and open

Closed: the specification and interface with the second review's cases
R12 to R17 settled, the review table R1 to R17, two Murphi models, the full
RTL at `VC_COUNT` 3, the testbench with 18 tests in 12 runs (all pass
through `signoff`, and so does its mutation check), unit benches of the
allocators, route compute, local link and reset synchronizer, constraints by
mode for both levels, both levels placed at 1,300 ps within about 5% of WNS,
and the early sign-off of both levels.
The own checks (scan shift through every chain, four-state reset check, SLVT
share, channel widths) run in CI on the placed partition, and each is seen
failing on a bad input.

Open, each with its figure in `signoff/pending` or its run record:

- mutation check: passes in CI (93.3% of 30 over all modules, 80% of 20 in
  control logic); six survivors remain, four of them listed as bench
  weaknesses in `runs/mutants.rst`;
- the top's setup with global-route parasitics, -84.6 ps (TNS -0.32 ns),
  after the corridors went from 30 to 36 um (665 overflows to 11);
- the partition's clock tree: one level of the stock tree drives twelve
  leaves unevenly, about 90 ps of skew at the registers; hold repair leaves
  -56.4 ps and grows the partition by 8,000 cells, which then fails global
  routing; so no level is routed, no GDS exists and `make signoff` stops in
  the partition's global route;
- flat timing across the hierarchy, clock skew and insertion scripts, IR
  drop, the full `signoff run` of both levels, coverage in CI and the RTL
  freeze (issue 4) are not done;
- partition utilization 55% against 52%;
- the top's worst placed path misses by 12.6 ps at 1,300 ps, short of the
  4% that the 1,250 ps revision needs (the partition's budgets are fixed in ps and
  keep its -0.09 ps at both periods);
- uniform random load reaches 0.670 flits per cycle per port against the
  0.985 of the plan review's model (R3); no target binds it;
- about one in eight random switch-pointer histories settles at 4.2 grants
  per cycle under all-to-all traffic instead of 5;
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
| `.ci/run` (`make ci`) | the test command: unit benches; lock, design, bench and mutants on the top through `signoff`; the partition through placement with its CI checks, the floorplan check and the own DFT and layout checks (each also run on its bad input); the top's synthesis; `signoff run --early` on both levels |
| `make bench` | lock, design and bench on both levels |
| `make unit` | the unit benches in `tests/unit` |
| `make mesh_port-place`, `make carnac_rtr-place` | placement of each level, results in `build/flow/<level>/` |
| `make carnac_rtr-top-report` | the top's placement with loop, crossbar and congestion reports |
| `make mesh_port-abstract` | the partition's LEF and slow, typical and fast Liberty for the top |
| `make <level>-dft-layout` | scan shift, reset check and layout check on a level's database (`CHECK_STAGE`, default `3_place`) |
| `make signoff` | both levels to GDS, own checks and `signoff run`; it stops today in the partition's global route |
| `make model` | the Murphi models (outside CI) |
| `scripts/vc_count.sh V` | the cell counts behind the `VC_COUNT` choice |

`build/` holds every result and is never committed.
