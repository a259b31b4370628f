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
`make signoff` has run from a clean checkout through both levels: the
partition's route 10 and the top's run 2 were built, routed to GDS with no
router violation, checked by the own scripts (all pass) and signed off,
and flat timing ran on both. Route 10 passes 25 checks and fails slack
(setup -63.9 ps on one link input behind a displaced hold buffer, grant
paths -23.4 ps) and the record. Run 2 passes 22, and misses IR drop (4.78%
and 10.52% against 2%, with the partitions' power left out), slew (36
pins), clock slew, setup (-2.7 ps on two scan inputs) and levels. Nothing
is signed off.

## RTL freeze

The RTL is frozen at the RTL of commit `bae9c50` (the second review's
cases R12 to R17), declared by commit `73f5e5e`. From there an RTL change
needs a reason from a report, a review or a failing test, named in its
commit; none has been made since. Coverage runs in CI from the freeze on:
100% of lines and 99.3% of branches over all bench runs (sign-off run 1
of the partition).

## Targets and results

Each figure names its run; the run records are in `runs/` and the table of
runs in `runs/runs.rst`. Route 10, top run 2 and flat timing 2 come from
`make signoff` in a fresh clone of `d2ff1d9`, with `af620cb` (partition
global route) pulled in after its first stop and `7068f83` (the top at 14
threads) before the top began. Route 9 is the partition on the flow of
`26fa687`, signed off in a scratch build with `-D flow=FOLDER`; run 1 is
the top's first routed run (flow of `e22c984`). Sign-off timing is
extracted, at the slow corner for setup and the fast for hold, with 5% OCV
(10% on the typical-only SRAM views). The records and this table were
written at commit `da391e8`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1,300 ps | route 10 (`make signoff`) sign-off: setup -63.9 ps (33 endpoints; one link input behind a displaced hold buffer, grant paths -23.4 ps), hold -0.8 ps (one shift path); route 9: -34.8 ps and -7.4 ps | [mesh_port route](runs/mesh_port_route.rst) |
| core clock, top | 1,300 ps | run 2 sign-off: setup -2.7 ps (two scan inputs, slow), hold met; flat: switch loop -23.2 ps, crossbar write -56.6 ps (slow); run 1: +15.0 ps and -8.2 ps | [top sign-off](runs/carnac_rtr_signoff.rst) |
| core clock, eco | 1,250 ps with 52 ps of margin | not run on a routed database; the ECO stage now gives a clean partition database but worsens its setup (-42.3 ps on route 9) | [mesh_port route](runs/mesh_port_route.rst) |
| clock tree, partition | registers on port paths within 30 ps of the mean (ASAP7) | route 10 sign-off: skew 53.2 ps, port skew 27.0 ps, latency 258.1 ps | [mesh_port route](runs/mesh_port_route.rst) |
| clock tree, top | balanced against the partitions' trees | run 2 sign-off: latency 464 ps, skew 131 ps, port skew 21.8 ps; clock slew 281 ps at the typical corner on 534 of 6,999 pins (limit 60); flat: partitions' register means 476 to 556 ps (slow) | [top sign-off](runs/carnac_rtr_signoff.rst) |
| routing | partition M1-M6, top M1-M7, no overflow | both levels: 0 overflow and 0 router violations, GDS (route 10: 32 passes, 66 min at 8 threads; run 2: seven passes, 81 min at 14 threads) | [mesh_port route](runs/mesh_port_route.rst), [carnac_rtr route](runs/carnac_rtr_route.rst) |
| DRC, LVS | no class beyond a stock block's | route 10 and run 2: 0 and 0 (ASAP7 has no LVS deck, so metal is traced to pins) | [partition sign-off](runs/mesh_port_signoff.rst), [top sign-off](runs/carnac_rtr_signoff.rst) |
| IR drop | 1.0% partition, 2.0% top (locked) | partition 0.84% (route 10); top 4.78% VDD, 10.52% VSS at `u_local`'s SRAMs (run 2, partitions counted at 0 W; run 1 with them: 15.0% and 27.2%); a bump plan study read 3.46% and 4.87% in the flow's own analysis (b9, not in the flow) | [mesh_port route](runs/mesh_port_route.rst), [top sign-off](runs/carnac_rtr_signoff.rst), [IR study](runs/carnac_rtr_ir.rst) |
| power | reported | partition 64.1 mW on the workload at SS (route 10); top 339.4 mW with the partitions (run 1), 84.8 mW without them (run 2) | [mesh_port route](runs/mesh_port_route.rst), [top sign-off](runs/carnac_rtr_signoff.rst) |
| throughput | 1 flit per cycle per port (goal 0.99) | 1.000, lowest of five inputs, derangement workload | bench `test=workload` |
| head latency | at most 8 cycles | 7 cycles | bench `test=latency` |
| all-to-all | 5 grants per cycle | 5.000 from reset and after two random histories | bench `test=all_to_all` |
| single-flit stream | 1 flit per cycle | 1.000 on an adaptive VC and 1.000 on the escape VC | bench `test=single_flit,escape_stream` |
| partition utilization | 52% | 59.1% routed, with the SRAMs (route 10) | [mesh_port route](runs/mesh_port_route.rst) |
| SLVT share | at most 32% per level | 14.0% of the routed partition's cells (route 10), 12.8% of the routed top's (run 2) | `check_layout.tcl` |
| channels | at most 12 um | four of 3.66 um between `u_port_s` and `u_local`'s SRAMs (routed top) | `check_layout.tcl` |
| cells (estimate) | partition about 20,000, top about 18,000 | 24,765 and 26,498 synthesized at `VC_COUNT` 3 | sign-off run 1, [VC_COUNT sizing](runs/vc_count.rst) |
| scan chains | at most about 1,000 flops | partition four of 927; top 16 through the partitions (927) and eight of 874 and 875; all shift in route 10's and run 2's netlists | `make <level>-dft-layout CHECK_STAGE=6_final` |
| mutants | 85% (all), 70% (control) | partition 90% and 95%, top 93.3% and 90% | [mutation record](runs/mutants.rst) |

## Closed and open

Closed: the specification and interface with the review cases R1 to R17,
two Murphi models, the full RTL at `VC_COUNT` 3 (frozen), the testbench
with 19 tests in 12 runs (all pass through `signoff` on the RTL and on both
levels' synthesized and routed netlists), unit benches, constraints by mode
for both levels, the clock trunks with branch balance at both levels, both
levels routed to GDS with no router violation and taken through one full
`signoff run` each, `make signoff` from a clean checkout through both
levels and flat timing (route 10 passes 25 checks, among them IR drop,
slew, DRC, LVS, equivalence, gate-level simulation, mutants, coverage and
power; the top's run 2 passes 22, among them crossings, routing, DRC, LVS
and hold), the link inputs' hold margin that lets the top's tree stage
place its hold buffers, and the own
checks (scan shift through every chain, four-state reset check, SLVT
share, channel widths), each seen failing on a bad input in CI and passing
on both routed levels.

Open, each with its figure in `signoff/pending` or its run record:

- the partition's setup: -63.9 ps on one link input in route 10, where the
  link inputs' 40 ps of hold margin crowds hold buffers under the link pins
  and legalisation moved one away from its pin, and -23.4 ps on the grant
  paths, whose capturing taps are clocked up to 19 ps before the mean of
  all registers at the slow corner;
- the switch loop (-23.2 ps) and the crossbar write (-56.6 ps) in flat
  timing at the slow corner;
- the top's IR drop (4.78% and 10.52% in run 2 without the partitions'
  power). One bump column fits over `u_local`'s SRAM strip; a study of bump
  sites and M7 straps (b9) reads 3.46% and 4.87% in the flow's own analysis
  and is not yet in the flow;
- the top's slew (36 pins), clock slew (534 pins over 60 ps at the typical
  corner), `scan_in[16]` without a port buffer, and setup -2.7 ps on two
  scan inputs;
- the ECO stage (`make <level>-eco`) now leaves a clean database, but its
  repair makes setup worse (-42.3 ps on route 9), so it stays out of
  `make signoff`;
- partition utilization 59.1% against 52%;
- the 1,250 ps revision has no routed figure;
- all-to-all traffic settles at 4.21 grants per cycle instead of 5 after one
  of the 32 random histories of `test=all_to_all_histories`, which fails; no
  change to the pointer update alone removes the lock in the model
  (`runs/switch_pointers.rst`);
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
| `make <level>-eco`, then `make <level>-final` | the ECO stage on the routed database (slew, setup and hold repair with routed parasitics, then routing again); its database is clean, but its repair does not yet improve setup (see above) |
| `signoff run signoff/<level>.toml -D flow=FOLDER` | sign-off of a trial build whose flow folder is FOLDER |
| `make flat-timing` | flat timing of both levels from their sign-off outputs, one corner a session |
| `make model` | the Murphi models (outside CI) |
| `scripts/vc_count.sh V` | the cell counts behind the `VC_COUNT` choice |

`build/` holds every result and is never committed. The flow runs at a fixed thread count a level, since the detailed router's result depends on it: eight for the partition (`FLOW_THREADS`) and 14 for the top (`FLOW_THREADS_carnac_rtr`). The top's detailed routing needed about 31 GB at eight threads.
