# Carnac-RTR

Carnac-RTR is the five-port fault-tolerant wormhole router of one compute
tile, in ASAP7. Four mesh ports take 576-bit SEC-DED protected flits with
credit flow control and three virtual channels each (two minimal-adaptive,
one escape VC on an up*/down* table), and a local port and a 12-bit register
port serve the tile. It is built as two hardened levels: the partition
`mesh_port`, placed four times, and the top `carnac_rtr` with the crossbar,
the VC and switch allocators, the local port and the register block. The
specification is in `doc/` (start with `doc/index.rst`).

<img src="runs/carnac_rtr_grt.png" width="260" alt="carnac_rtr at global route: four mesh_port instances around the top's logic, u_local's SRAMs against the southwest notch">

This revision is at the first physical pass. The RTL is frozen (below).
Both levels have been taken to GDS and through one full `signoff run`
each, and flat timing has run across the hierarchy. The partition's latest
layout (route 9) passes every sign-off check but slack (grant-side setup
-34.8 ps, one hold path -7.4 ps). The top's only routed layout is run 1,
which fails IR drop, slew, hold, structure, the `reg_clk` tree and clock
slew, and levels; fixes for all but IR drop are in the flow, most of them
seen at global route in a trial, none yet in a routed top. `make signoff` from a
clean checkout built and signed off the partition and then stopped in the
top's tree stage. Nothing is signed off.

## RTL freeze

The RTL is frozen at the RTL of commit `bae9c50` (the second review's
cases R12 to R17), declared by commit `73f5e5e`. From there an RTL change
needs a reason from a report, a review or a failing test, named in its
commit; none has been made since. Coverage runs in CI from the freeze on:
100% of lines and 99.3% of branches over all bench runs (sign-off run 1
of the partition).

## Targets and results

Each figure names its run; the run records are in `runs/` and the table of
runs in `runs/runs.rst`. The partition figures come from route 9 (flow of
commit `26fa687`, signed off in a scratch build with `-D flow=FOLDER`) and
route 8 (`make signoff` from a clean checkout of `f275bb0`); the top
figures from its first run on route 6's views (flow of `e22c984`, final
stage of `54d410d`) and its sign-off run 1, and from the global-route
trials of this pass; flat timing from `6134213`'s script on both run 1
layouts. Sign-off timing is extracted, at the slow corner for setup and the
fast for hold, with 5% OCV (10% on the typical-only SRAM views). The
records and this table were written at commit `2aaaaaf`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1,300 ps | route 9 sign-off: setup -34.8 ps (67 endpoints, all from the grant inputs), hold -7.4 ps (one shift path); route 8: -68.5 ps and -3.6 ps | [mesh_port route](runs/mesh_port_route.rst) |
| core clock, top | 1,300 ps | sign-off: setup +15.0 ps (slow), hold -8.2 ps (9 endpoints, fast), removal -93 ps in shift mode; flat: switch loop -26.0 ps, crossbar write -131.5 ps (slow) | [top sign-off](runs/carnac_rtr_signoff.rst) |
| core clock, eco | 1,250 ps with 52 ps of margin | not run on a routed database | — |
| clock tree, partition | registers on port paths within 30 ps of the mean (ASAP7) | route 9 sign-off: skew 45.9 ps, port skew 30.3 ps at the slow corner, 0.3 ps over the 30 ps of this row (sign-off's bar is 65 ps), latency 268.5 ps | [mesh_port route](runs/mesh_port_route.rst) |
| clock tree, top | balanced against the partitions' trees | branch means 316.7 to 324.6 ps (fast) with the partitions' own trees counted; 168 delay buffers, 485 hold buffers | [carnac_rtr route](runs/carnac_rtr_route.rst) |
| routing | partition M1-M6, top M1-M7, no overflow | both levels: 0 overflow and 0 router violations, GDS (top: ten passes, 1 h 44 min) | [mesh_port route](runs/mesh_port_route.rst), [carnac_rtr route](runs/carnac_rtr_route.rst) |
| DRC, LVS | no class beyond a stock block's | partition: 0 and 0; top: 0 and 0 (ASAP7 has no LVS deck, so metal is traced to pins) | [partition sign-off](runs/mesh_port_signoff.rst), [top sign-off](runs/carnac_rtr_signoff.rst) |
| IR drop | 1.0% partition, 2.0% top (locked) | partition 0.85% VDD, 0.86% VSS (route 9; 0.72% and 0.99% in route 8); top 15.0% VDD, 27.2% VSS at `u_local`'s SRAMs (run 1); a grid study brought the flow's own estimate from 23.5%/43.5% to 8.1%/17.0%, not yet signed off | [mesh_port route](runs/mesh_port_route.rst), [top sign-off](runs/carnac_rtr_signoff.rst) |
| power | reported | partition 64.0 mW on the workload at SS (route 9); top 339.4 mW with the partitions (run 1) | [mesh_port route](runs/mesh_port_route.rst), [top sign-off](runs/carnac_rtr_signoff.rst) |
| throughput | 1 flit per cycle per port (goal 0.99) | 1.000, lowest of five inputs, derangement workload | bench `test=workload` |
| head latency | at most 8 cycles | 7 cycles | bench `test=latency` |
| all-to-all | 5 grants per cycle | 5.000 from reset and after two random histories | bench `test=all_to_all` |
| single-flit stream | 1 flit per cycle | 1.000 on an adaptive VC and 1.000 on the escape VC | bench `test=single_flit,escape_stream` |
| partition utilization | 52% | 58.8% routed, with the SRAMs (route 9) | [mesh_port route](runs/mesh_port_route.rst) |
| SLVT share | at most 32% per level | 14.8% of the routed partition's cells, 12.9% of the routed top's (partitions included) | `check_layout.tcl` |
| channels | at most 12 um | four of 3.66 um between `u_port_s` and `u_local`'s SRAMs (routed top) | `check_layout.tcl` |
| cells (estimate) | partition about 20,000, top about 18,000 | 24,765 and 26,498 synthesized at `VC_COUNT` 3 | sign-off run 1, [VC_COUNT sizing](runs/vc_count.rst) |
| scan chains | at most about 1,000 flops | partition four of 927; top 16 through the partitions (927) and eight of 874 and 875; all 24 shift in the routed netlists | `make <level>-dft-layout CHECK_STAGE=6_final` |
| mutants | 85% (all), 70% (control) | partition 90% and 95%, top 93.3% and 90% | [mutation record](runs/mutants.rst) |

## Closed and open

Closed: the specification and interface with the review cases R1 to R17,
two Murphi models, the full RTL at `VC_COUNT` 3 (frozen), the testbench
with 19 tests in 12 runs (all pass through `signoff` on the RTL and on both
levels' synthesized and routed netlists), unit benches, constraints by mode
for both levels, the clock trunks with branch balance at both levels, both
levels routed to GDS with no router violation and taken through one full
`signoff run` each (the partition's route 9 passes 27 checks, among them
IR drop, slew, DRC, LVS, equivalence, gate-level simulation, mutants,
coverage and power; the top's run 1 passes 22), the top's crossings and
structure entries (7 of 7 crossing groups pass on run 1's database), the
first flat timing run, and the own
checks (scan shift through every chain, four-state reset check, SLVT
share, channel widths), each seen failing on a bad input in CI and passing
on both routed levels.

Open, each with its figure in `signoff/pending` or its run record:

- the partition's grant-side setup (-34.8 ps in route 9) and one shift-mode
  hold path (-7.4 ps). The budget counts from port registers on the
  clock-gated branch, which the slow corner puts 58 ps after the ungated
  registers that capture the grant paths;
- the switch loop (-26.0 ps) and the crossbar write (-131.5 ps) in flat
  timing at the slow corner (run 1 layouts);
- the top's IR drop (15.0% and 27.2% in run 1). Denser M6 and M7 bands are
  in the flow; the study behind them read at best 5.3% inside M1 to M7 with
  every layer near its densest, and the bump plan has no VSS bump near the
  bottom of `u_local`'s SRAM strip;
- the top's slew (728 pins), hold (-8.2 ps on nine scan inputs), the
  undriven repeater input and the `reg_clk` tree, port buffer and clock
  slew: fixed in the flow and seen at global route in trials, not yet in a
  routed top;
- with route 8's views the top's hold repair needed room in front of
  `u_port_n`'s link inputs, inside the 4.3 um `link_n` fence band, and
  there was none (`make signoff` stopped there). The partition now keeps
  40 ps of hold delay on its link inputs; a top on tree-stage views passed
  the tree stage, and routed views are still to come;
- `make signoff` has not run through on the present flow;
- the ECO stage (`make <level>-eco`) gave a route 9 database with 12,235
  router and 11,146 DRC markers and worse setup (-42.3 ps), so it stays out
  of `make signoff`;
- partition utilization 58.8% against 52%;
- the 1,250 ps revision has no routed figure;
- uniform random load reaches 0.670 flits per cycle per port against the
  0.985 of the plan review's model (R3); no target binds it;
- about one in eight random switch-pointer histories settles at 4.2 grants
  per cycle under all-to-all traffic instead of 5;
- three partition mutants and one control mutant survive (`runs/mutants.rst`);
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
| `make signoff` | both levels to GDS, own checks, `signoff run` on each and the flat timing; a failed check or verdict is listed in `build/signoff/misses.txt` and the run goes on to the next level, then fails |
| `make <level>-eco`, then `make <level>-final` | the ECO stage on the routed database (slew, setup and hold repair with routed parasitics, then routing again); its result does not yet pass sign-off (see above) |
| `signoff run signoff/<level>.toml -D flow=FOLDER` | sign-off of a trial build whose flow folder is FOLDER |
| `make flat-timing` | flat timing of both levels from their sign-off outputs, one corner a session |
| `make model` | the Murphi models (outside CI) |
| `scripts/vc_count.sh V` | the cell counts behind the `VC_COUNT` choice |

`build/` holds every result and is never committed. The flow runs at a fixed thread count a level, since the detailed router's result depends on it: eight for the partition (`FLOW_THREADS`) and 14 for the top (`FLOW_THREADS_carnac_rtr`). The top's detailed routing needed about 31 GB at eight threads.
