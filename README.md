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

This revision is in closure of the base revision at 1,300 ps. The RTL is
frozen (below). The partition, sized to its 52% target from its synthesized
content (112.86 um square), signs off: route 12 gives **SIGNOFF PASS** for
`mesh_port-base` (28 checks; setup +3.8 ps, hold +7.8 ps, IR drop 0.88%).
Its switch loop ends now take shares of the cycle set from both sides of
the loop (`runs/carnac_rtr_budgets.rst`). The top is rebuilt on the
partition's final views with its clock tree's branches kept outside the
partitions (run 4); see the table for how far it got. The top is not signed
off: `test=all_to_all_histories` fails (a listed miss), and the top on the
partition's final views has not yet been routed: run 4 stopped at global
route in hold repair (congestion), from an unrepeated 140 um clock wire to
the local port's registers; run 5 feeds every register branch by repeaters
and meets setup (+53.6 ps) and hold at global route with no overflow, and
its detailed routing reached no violation in 8 passes. The flow's final
report reads setup +9.9 ps and hold -4.2 ps (a local port input); its
sign-off had not run at this writing. The latest routed top
is still run 3, built on the partition's global-route views.

## RTL freeze

The RTL is frozen at the RTL of commit `bae9c50` (the second review's
cases R12 to R17), declared by commit `73f5e5e`. From there an RTL change
needs a reason from a report, a review or a failing test, named in its
commit; none has been made since. `test=all_to_all_histories` fails on
the frozen RTL (the switch pointers lock after one random history), but no
change to the pointer update alone removes the lock in the model, so the
RTL is unchanged and the test is a listed miss. Coverage runs in CI from
the freeze on: 100% of lines and 99.3% of branches over the bench runs
(route 12's sign-off).

## Targets and results

Each figure names its run; the run records are in `runs/` and the table of
runs in `runs/runs.rst`. Route 12 is the partition built in the checkout's
build folder stage by stage on the flow and constraints of `b044542`, and
signed off there with the constraints of `bcb1b9f`; top run 3 was built in
a scratch folder on route 11's global-route views; top runs 4 and 5 were
built in the checkout's build folder on route 12's final views; route 10,
top run 2 and flat timing 2 came from `make signoff` in a fresh clone of
`d2ff1d9`. Sign-off timing is extracted, at the slow corner for setup and
the fast for hold, with 5% OCV (10% on the typical-only SRAM views). The
records and this table were written at commit `1a050ca`, the code of this landing (later commits add records and documents only).

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1,300 ps | route 12 sign-off PASS: setup +3.8 ps (slow), hold +7.8 ps (fast, both modes); route 11: setup -34.0 ps on the grant inputs under the old shares | [mesh_port route](runs/mesh_port_route.rst), [shares](runs/carnac_rtr_budgets.rst) |
| core clock, top | 1,300 ps | run 5 (route 12's views), flow's final report: setup +9.9 ps, hold -4.2 ps (`local_in_data[9]`), no slew violator, not signed off; at global route setup +53.6 ps, hold +8.6 ps; run 4 stopped in global route's hold repair (-26.4 ps, GRT-0232); run 3 sign-off: setup met, hold -25.4 ps (19 endpoints, `u_port_n` counters into the register block, fast); flat timing 3: switch loop +21.6 ps, crossbar write -6.2 ps, link inputs of `u_port_s` -43.9 ps (slow); run 2: setup -2.7 ps, flat loop -23.2 ps, crossbar write -56.6 ps | [top sign-off](runs/carnac_rtr_signoff.rst) |
| core clock, eco | 1,250 ps with 52 ps of margin | route 12 at 1,250 ps: -3.7 ps on two link inputs (the link budget scales with the period); top run 3 -15.9 ps, 7 endpoints | `make <level>-slack-eco` |
| clock tree, partition | registers on port paths within 30 ps of the mean (ASAP7) | route 12 sign-off: skew 29.3 ps, port skew 17.3 ps, latency 264.1 ps, clock slew 26.8 ps | [mesh_port route](runs/mesh_port_route.rst) |
| clock tree, top | five register means within 15 ps at SS and FF | at the tree, run 4: top 550.2 ps against the partitions' 557.2 to 558.5 ps (slow), 352.4 against 358.4 to 359.5 ps (fast); run 5 (branch feeds): partitions 5.4 to 8.6 ps ahead at both corners; at the tree (run 3, placement estimate): top 549.7 ps against the partitions' 536.6 to 537.6 ps (slow), 350.9 against 361.5 to 362.5 ps (fast); routed, flat timing 3: top 586.6 ps, partitions 552.9 to 596.5 ps (slow), 382.3 and 362.5 to 399.0 ps (fast), spread 43.6 and 36.5 ps; top registers 3.9 ps after the partitions' link registers at the fast corner | [top clock](runs/carnac_rtr_clock.rst) |
| routing | partition M1-M6, top M1-M7, no overflow | route 12: 0 overflow, 0 router violations in 10 passes (51 min, 8 threads); top: 0 overflow at 36 um corridors, 56 at 33 um; run 3: 0 router violations in 9 passes (68 min, 14 threads) | [mesh_port route](runs/mesh_port_route.rst), [top clock](runs/carnac_rtr_clock.rst) |
| DRC, LVS | no class beyond a stock block's | route 12: 0 and 0 (ASAP7 has no LVS deck, so metal is traced to pins); run 3: drc had not finished at this writing, lvs one short of a top net into `u_port_n` (built on the partition's global-route LEF) | [mesh_port route](runs/mesh_port_route.rst) |
| IR drop | 1.0% partition, 2.0% top (locked) | route 12 sign-off 0.88%, fed at the 441 and 420 points where the top's M7 straps cross its M6 pins; top run 3 sign-off 1.46% VDD and 1.67% VSS, fed at its 1,195 and 1,177 M7 crossings of a 20 um M8 grid, with the partitions' power counted | [mesh_port route](runs/mesh_port_route.rst), [supply](runs/carnac_rtr_supply.rst) |
| power | reported | partition 64.1 mW on the workload at SS (route 12); top run 3 about 324 mW (67.3 mW of its own cells from its power report and each partition at its run's 64.27 mW, which sign-off now counts) | [mesh_port route](runs/mesh_port_route.rst), [top sign-off](runs/carnac_rtr_signoff.rst) |
| throughput | 1 flit per cycle per port (goal 0.99) | 1.000, lowest of five inputs, derangement workload | bench `test=workload` |
| head latency | at most 8 cycles | 7 cycles | bench `test=latency` |
| all-to-all | 5 grants per cycle | 5.000 from reset and after two random histories; 4.21 after one of 32 random histories (`test=all_to_all_histories` fails) | bench, [switch pointers](runs/switch_pointers.rst) |
| single-flit stream | 1 flit per cycle | 1.000 on an adaptive VC and 1.000 on the escape VC | bench `test=single_flit,escape_stream` |
| partition outline | 111.5 to 114.0 um square, 52% utilization | 112.86 um square (12,737 um2), 52.0% routed with the SRAMs (route 12) | [mesh_port route](runs/mesh_port_route.rst) |
| top outline | at most 450 um a side, notch 0.4D | D = 445.5 um, notch 178.2 um; the layout check passes on run 3 | `check_layout.tcl` |
| SLVT share | at most 32% per level | 13.8% of the routed partition's cells (route 12), 13.0% of the routed top's (run 3) | `check_layout.tcl` |
| channels | at most 12 um | four of 3.95 um between `u_port_s` and `u_local`'s SRAMs (run 3) | `check_layout.tcl` |
| cells (estimate) | planned about 25,000 per partition and 26,500 in the top | 24,765 and 26,498 synthesized at `VC_COUNT` 3 (the first estimates, 20,000 and 18,000, are corrected in the specification) | [VC_COUNT sizing](runs/vc_count.rst) |
| scan chains | at most about 1,000 flops | partition four of 927, all shift in route 12's netlist; top 16 through the partitions and eight of 874 and 875, all shift in run 3's netlist | `make <level>-dft-layout CHECK_STAGE=6_final` |
| mutants | 85% (all), 70% (control) | partition 100% and 95% with its own bench (route 12's sign-off; the one control survivor is argued equivalent in the record); top 93.3% and 90% on the regression variant | [mutation record](runs/mutants.rst) |

## Closed and open

Closed: the specification and interface with the review cases R1 to R21,
two Murphi models and the switch pointer model, the full RTL at
`VC_COUNT` 3 (frozen), the testbench and a partition-level bench, unit
benches, constraints by mode for both levels, the partition's outline from
its synthesized content, **the partition signed off (SIGNOFF PASS, route
12)**, the switch loop's shares set from both levels' figures, the supply
model fed from the tile's M8 grid with the partition's analysis at the
crossings, the top's clock tree built as five alike branches with their
legs outside the partitions and balanced at both corners against the
partitions' final views, the crossbar's clock slew cause (the tree
builder's obstruction awareness) and its fix in the flow, and the own
checks (scan shift through every chain, four-state reset check, SLVT
share, channel widths, partition utilization, outline and turn-region
bounds, partition feed points, the slack at 1,250 ps, the top's slack on
the partition pins, flat timing), each seen failing on a bad input in CI.

Open, each with its figure in `signoff/pending` or its run record:

- the top on the partition's final views: run 4 stopped at global route
  (hold repair on the local port's inputs stalled at -26.4 ps and ended in
  GRT-0232), and run 5 (branch feeds) meets timing at global route and
  routes with no violation (8 passes), but has not been signed off. The
  latest routed top, run 3, missed hold by 25.4 ps on 19 counter paths and
  slew on four pins, had one short and the LEF mismatch of a top built on
  the partition's global-route views, and its sign-off did not finish;
- the five register means, 36.5 to 43.6 ps apart in flat timing 3, and
  `u_port_s`'s link inputs at -43.9 ps there; the crossbar write at
  -6.2 ps; flat timing has not been run on route 12;
- the ECO stage (`make <level>-eco`) leaves a clean database, but its
  repair makes setup worse (-42.3 ps on route 9), so it stays out of
  `make signoff`; the 1,250 ps revision has no routed figure of its own
  (route 12 reads -3.7 ps at 1,250 ps on two link inputs);
- all-to-all traffic settles at 4.21 grants per cycle instead of 5 after one
  of the 32 random histories of `test=all_to_all_histories`, which fails;
  no change to the pointer update alone removes the lock in the model
  (`runs/switch_pointers.rst`). While it fails, the top's coverage and
  mutants run in CI on a variant without it, and the top cannot sign off;
- uniform random load gives 0.670 flits per cycle per port; the
  specification explains it as head-of-line blocking in the two FIFO VCs
  (no limit binds it);
- synthesis merges the last select of the credit counters and the front
  tail flops into their update logic, so the grants reach them through
  seven or eight levels although the RTL selects between precomputed values
  at the end; the shares absorb it, and the RTL is unchanged;
- route 12 was built with the shares of `b044542`, and signed off with those
  of `bcb1b9f` (10 ps more on the front outputs' launch, the grants'
  functional minimum in shift), so a rebuild from this commit repairs
  against slightly different port constraints;
- `make signoff` has not yet run from a clean checkout on this revision;
  route 12 and run 4 were built in the checkout's build folder stage by
  stage.

Nothing at the top is signed off: only a `SIGNOFF PASS` of the full run
would be.

## Using it

Tools the project needs, all on the build machine's image: the project's
sign-off command `signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`, asap7
platform), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog
(the reset check), and `rumur` for the models.

| command | what it does |
|---|---|
| `.ci/run` (`make ci`) | the test command: unit benches; lock, design, coverage and mutants on the partition with its own bench; lock, design and bench on the top, and its coverage and mutants on the regression variant without the failing `test=all_to_all_histories`; the partition through placement with its CI checks, the floorplan check and the own DFT and layout checks (each also run on its bad input); the top's synthesis; `signoff run --early` on both levels |
| `make bench` | lock, design and bench on both levels |
| `make unit` | the unit benches in `tests/unit` |
| `make mesh_port-place`, `make carnac_rtr-place` | placement of each level, results in `build/flow/<level>/` |
| `make carnac_rtr-top-report` | the top's placement with loop, crossbar and congestion reports |
| `make mesh_port-abstract` | the partition's LEF and slow, typical and fast Liberty for the top |
| `make <level>-dft-layout` | scan shift, reset check and layout check on a level's database (`CHECK_STAGE`, default `3_place`) |
| `make signoff` | both levels to GDS, own checks, `signoff run` on each and the flat timing; a failed check or verdict is listed in `build/signoff/misses.txt` and the run goes on to the next level, then fails |
| `make <level>-eco`, then `make <level>-final` | the ECO stage on the routed database (slew, setup and hold repair with routed parasitics, then routing again); its database is clean, but its repair does not yet improve setup (see above) |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty at three corners and resolved SDC of both modes for each routed level, in `build/handoff/<revision>/<level>/` (`HANDOFF_REVISION`, `HANDOFF_FLOW`) |
| `signoff run signoff/<level>.toml -D flow=FOLDER` | sign-off of a trial build whose flow folder is FOLDER |
| `make flat-timing` | flat timing of both levels from their sign-off outputs, one corner a session |
| `make <level>-slack-eco` | a signed-off level's setup at 1,250 ps from its sign-off folder |
| `make carnac_rtr-port-slack` | the top's worst setup into and out of each group of partition pins at 1,300 ps, the top's side of the partition's shares |
| `make model` | the Murphi models (outside CI) |
| `scripts/vc_count.sh V` | the cell counts behind the `VC_COUNT` choice |

`build/` holds every result and is never committed. The flow runs at a fixed thread count a level, since the detailed router's result depends on it: eight for the partition (`FLOW_THREADS`) and 14 for the top (`FLOW_THREADS_carnac_rtr`). The top's detailed routing needed about 31 GB at eight threads.
