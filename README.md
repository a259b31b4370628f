# Carnac-RTR

Carnac-RTR is the five-port fault-tolerant wormhole router of one compute
tile, in ASAP7. Four mesh ports take 576-bit SEC-DED protected flits with
credit flow control and three virtual channels each (two minimal-adaptive,
one escape VC on an up*/down* table), and a local port and a 12-bit register
port serve the tile. It is built as two hardened levels: the partition
`mesh_port`, placed four times, and the top `carnac_rtr` with the crossbar,
the VC and switch allocators, the local port and the register block. The
specification is in `doc/` (start with `doc/index.rst`).

<img src="runs/carnac_rtr_run15.png" width="260" alt="carnac_rtr, routed run 15: four mesh_port instances around the top's logic, u_port_n over u_port_s, u_local's SRAMs against the southwest notch">

The design is in closure of the base revision at 1,300 ps and of the
1,250 ps revision by timing ECO: both levels of both revisions pass every
layout item of sign-off, and the top's verdicts fail only on one listed
bench miss; flat timing across the partition edge is open. Release 1.0 is not marked: no `make
signoff` has yet run through both revisions of both levels. The figures
below come from the runs they name. The RTL mends five defects at the
ports and in the shift constraints (RTL freeze, below); the partition's
figures come from `dbc8a1a`, top run 15 was built and signed off at
`2f2ce37`, and its 1,250 ps revision built at `f29589b` and signed off at
`dc73d7b`. The RTL and constraints
of both are this landing's. The flow differs from `2f2ce37`'s only in the
ECO changes of `a8ecb59` and `f29589b`, which the base's ECO stage on run
15 did not call on: its routing left no net without guides, and its
closing round's swap list held no bracketed name. Flat timing prints its misses in
full since `dc73d7b`.

- Partition, base: **SIGNOFF PASS** `mesh_port-base`, route 15, built from
  an empty build folder at eight threads (`make mesh_port-eco` and `make
  mesh_port-final-abstract`) on the mended RTL and signed off with the
  bench of `1384640`: setup +1.1 ps, hold +6.8 ps, IR drop 0.84% (on the feed points of `2dc7f00`),
  63.8 mW, 308,354 um of wire, and -2.7 ps at 1,250 ps
  (`runs/mesh_port_route.rst`). Route 14, on the RTL before the mends,
  signed off at +5.2 ps, hold +5.2 ps.
- Partition, ECO revision: **SIGNOFF PASS** `mesh_port-eco` at 1,250 ps,
  round 1 of `eco/mesh_port/` on route 15 (setup +0.6 ps, hold +6.8 ps,
  IR 0.86% on the regenerated feed points, 65.6 mW, 9 of 34,354 instances resized,
  `runs/eco_rounds.rst`). Its views were written again at `74779b7` with
  a 320 ps slew limit on every input pin but `clk`, and are otherwise
  unchanged.
- Top, base: not signed off, only because of the listed bench miss below.
  Run 15 (run 14's routed database; the ECO stage with design repair on
  views that bound the slew at the partitions' pins, 1,200 buffers, the two
  far clock sinks moved to nearer leaves, every wire routed again; then a
  closing round of three threshold-voltage swaps that keeps every wire)
  passes every layout item of sign-off: functional setup +6.0 ps, hold
  +1.9 ps in both modes, no slew or capacitance miss (partition pins
  included), clock pin slew 59.5 ps at the typical corner (limit 60), port
  skew 32.4 ps, LVS, DRC, IR 1.59%, 344 mW. Its verdict fails on bench,
  coverage, mutants and gatesim for `pointer_lock_second` alone
  (`runs/carnac_rtr_signoff.rst`). Its own checks pass (24 chains, reset,
  layout, feed points). D is 449.6 um, after the partition's 113.94.
- Function: `test=pointer_lock_second` fails (a listed miss): under one
  fixed three-VC request pattern the switch pointers stay locked below
  five flits a cycle in 41 of 64 trials, so the refused step does not
  meet one flit per cycle per port for every pattern, and the top's bench
  check fails until the pointer rule is fixed (`runs/switch_pointers.rst`).
  CI runs the bench without it and checks that it still fails.
- Top, ECO revision: sign-off on the views meets 1,250 ps; flat timing
  does not. On run 15, the second attempt's round 1 (design, setup and
  hold repair, incremental global routing, every wire routed again) and
  round 2 (25 threshold-voltage swaps, wires kept), at `f29589b`: its
  sign-off reads functional setup +6.0 ps (slow), hold +5.8 ps (fast,
  both modes) and no slew or capacitance miss; every clock item, LVS, DRC
  (405 windows) and IR (1.67%) pass, at 354.1 mW. Its verdict (SIGNOFF
  FAIL `carnac_rtr-eco`, 3,491 s) fails only on the listed
  `pointer_lock_second`. The touched count passes
  (824 of 71,999 instances, 1.14%), and so do the own checks and the
  `frozen` check against the base. Flat timing 8 (both revisions' sign-off
  folders, 1,250 ps) reads the switch loop at -31.2 ps, a link input at
  -16.3 ps and the register means 24.7 ps apart: the views' checks at the
  partitions' input pins do not charge a pin that is reached slowly
  (`signoff/pending`). The first attempt (global routing afresh) left hold
  -11.1 ps and 12 slew misses (`runs/carnac_rtr_signoff.rst`).
- Flat timing 7 (route 15 and run 15) meets the switch loop (+3.7 ps),
  the crossbar write (+100.1 ps) and hold (+1.9 ps); one link input
  reads -11.8 ps (flat timing 6: -120.3 ps, before the views bound the
  pin slew), a path from the core reset's synchronizer into `u_port_e`
  -30.4 ps, and the five register means are 22.3 and 22.4 ps apart
  against 15 ps. Both setup misses were traced to the partitions' input
  hold buffers, reached at 234 and 291 ps of slew, which the views'
  single-slew checks at the pins do not charge.

## RTL freeze

The RTL is frozen at the RTL of commit `bae9c50` (the second review's
cases R12 to R17), declared by commit `73f5e5e`. From there an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. One has been made since: `test=all_to_all_histories` failed on
the frozen RTL (the switch pointers locked at 4.21 grants a cycle after one
of 32 random histories), and no deterministic pointer rule removed the lock
in the model, so a refused grant pointer now steps past the refused grant on
a bit of an 8-bit LFSR, when the same output was refused in the cycle
before or refusals have run seven cycles (`rtl/switch_alloc.sv`,
`runs/switch_pointers.rst`). The model reaches five grants a cycle from
every state with it, and the test passes. The partition's RTL is
untouched by it. A second change answers a report: top run 11's global
route missed setup by 9.2 ps from `link_e_in_alive` into the register
block's read data, so the four `alive` inputs are now sampled in
`reg_core.sv` before the read multiplexer (`LINK_STATUS` reads them one
core cycle later, `doc/interface.rst`). Four more changes each mend a
defect found by a directed test, which the bench now holds
(`test=timeout_max`, `escape_hop_down`, `alive_pulse` and
`reg_reset_read`, each seen failing on the RTL before its mend): the wait
count of `vc_queue.sv` reaches 0x10000, so a `T_OUT` or `WT_TH` of 0xFFFF
is passed (`2943d05`); a head not yet allocated whose escape hop goes down
is looked up again, so it leaves by a rewritten entry or is dropped, and
no longer waits for that link for good (`2943d05`); the input side holds
its credits back on the `alive` pins, so a drop of `alive` shorter than
the link state's lag loses no flit (`2943d05`, moved to the credit output
in `854c125` after route 15's first global route missed setup by 33.6 ps
on the pin's path into the credit counters); and `reg_core.sv` keeps its
read data through a core reset and starts no access in the 64 cycles
after it, so a read cut by a reset returns the value read before it or
after it, never 0 (`25cf56f`). The fifth defect was in the shift
constraints, which treated `clk` and `reg_clk` as asynchronous: they are
now one clock in shift, the flow times hold between them, and the top's
chains start with their `reg_clk` flops (`524d9ff`). The partition's flow now reads only
the files that `designs/mesh_port.json` lists, so a change to the top's
RTL no longer rebuilds the partition. Coverage runs in CI from
the freeze on: 100% of lines and 99.3% of branches over the bench runs
(route 12's sign-off).

## Targets and results

Each figure names its run; the run records are in `runs/` and the table of
runs in `runs/runs.rst`. Route 15 and top run 13 were built from an empty
build folder at `e6ad805` (the flow's targets run one by one, eight threads
for the partition and 14 for the top), route 15 was signed off at
`1384640` and its revision at `a1243db`. Top run 15 is run 14 again from
its routed database (before run 14's hold ECO), with the ECO stage and
everything after it run by `make carnac_rtr-eco` (its closing round by the
rule's recipe, by hand), `make carnac_rtr-final` and the sign-off at
`2f2ce37`, and its 1,250 ps rounds (`make carnac_rtr-eco-rounds`,
`-eco-final`, `-eco-touched`) at `f29589b` and its own checks and sign-off
at `dc73d7b`, whose flow is this landing's; the partition's views carry the pin slew
limit of `74779b7`, added to route 15's views without running the top's
earlier stages again. Top run 14 is run 13 again
from its placement (the placement is the same), with the tree step and
everything after it run by `make carnac_rtr-eco`, `make carnac_rtr-final`
and the sign-off at `2c78ae3`. Route 14 and top runs 9 and 10 came from `make
signoff-base` in an empty build folder, at `9af57e7` (route 14, run 9) and
at `e144a55` (route 14 again, run 10); route 14's ECO round ran with `make
mesh_port-eco-rounds` and the following steps at `e144a55`. Route 13 was
built at eight threads in a scratch folder from route 12's synthesis on the
flow of `9116bef`, its hold ECO ran with `flow/common/eco.tcl` of
`b5f4771`, and it was signed off with `signoff run -D flow=...`. Top run 6
was built at 14 threads in a scratch folder on route 13's final views with
the flow of `9df56cd` (the first strap trim of `7058de7`), its routed
database repaired as its record says. Route 12 and top runs 4 and 5 were
built in the checkout's build folder, route 10, top run 2 and flat timing 2
came from `make signoff` in a fresh clone of `d2ff1d9`. Sign-off timing is
extracted, at the slow corner for setup and the fast for hold, with 5% OCV
(10% on the typical-only SRAM views). The records and this table were
written at the commit of this landing, whose RTL, flow and constraints are
those of `2f2ce37`; route 14 was signed off again and top run 11 built at
`c8547a1`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1,300 ps | route 15 (mended RTL, `dbc8a1a`), sign-off PASS: setup +1.1 ps, hold +6.8 ps; route 14 (`make signoff-base` at `9af57e7`), sign-off PASS: setup +5.2 ps, hold +5.2 ps; route 13 with its hold ECO, sign-off PASS: setup +3.2 ps (slow), hold +1.9 ps (fast, both modes); before the ECO hold -4.3 ps on one credit input; route 12 sign-off PASS: +3.8 ps, +7.8 ps | [mesh_port route](runs/mesh_port_route.rst) |
| core clock, top | 1,300 ps | run 15 sign-off (`2f2ce37`): setup +6.0 ps (slow), hold +1.9 ps (fast, both modes), every timing, clock and electrical item met, the partition pins' slew included; flat timing 7: switch loop +3.7 ps, crossbar write +100.1 ps, link input -11.8 ps, a reset path into `u_port_e` -30.4 ps (slow, not traced), hold +1.9 ps; run 14 sign-off (`2c78ae3`): setup +7.0 ps (slow), hold +5.6 ps (fast), shift hold +4.0 ps (fast), every timing item met; run 13: setup +57.0 ps, shift hold -1.4 ps on a register port crossing; run 6 sign-off (route 13's views): setup -33.9 ps (`link_e_in_vc[2]` into `u_port_e`, 2 endpoints), hold -0.7 ps (2 local port inputs); run 5 sign-off: setup +9.8 ps, hold -3.6 ps (2 local port inputs); flat timing 5: switch loop +37.4 ps, crossbar write +2.0 ps, hold +1.1 ps (fast), link input -70.4 ps (slow); flat timing 4: crossbar write -17.5 ps | [top sign-off](runs/carnac_rtr_signoff.rst) |
| core clock, eco | 1,250 ps (`mesh_port-eco`, `carnac_rtr-eco`) | partition round 1 on route 15, sign-off PASS `mesh_port-eco`: setup +0.6 ps, hold +6.8 ps, IR 0.93%, 9 of 34,354 instances resized (before it -2.7 ps); round 1 on route 14, sign-off PASS `mesh_port-eco`: setup +6.2 ps, hold +5.2 ps, IR 0.90%, 65.5 mW, 3 of 33,183 instances touched (before it +0.6 ps); on route 13: PASS, +8.2 ps, hold +2.5 ps ([ECO rounds](runs/eco_rounds.rst)); top rounds 1 and 2 on run 15, second attempt (`f29589b`), sign-off on the views: setup +6.0 ps (slow), hold +5.8 ps (fast, both modes), no slew miss, every layout item met, verdict FAIL on the listed bench miss alone, 824 of 71,999 instances touched (before them -44.0 ps on 77 endpoints); flat timing 8 at 1,250 ps: switch loop -31.2 ps, worst -37.4 ps, link input -16.3 ps, means 24.7 and 22.1 ps apart; first attempt (`2f2ce37`, global routing afresh): setup +5.2 ps, hold -11.1 ps, 12 slew misses; run 14 at 1,250 ps -43.0 ps on 89 endpoints; route 13 at 1,250 ps: -20.5 ps (`scan_in[3]` in the functional mode, its budget scaling with the period); top run 6 -57.0 ps on 28 endpoints (the link input); run 5 -39.2 ps | `make <level>-slack-eco` |
| clock tree, partition | registers on port paths within 30 ps of the mean (ASAP7) | route 15 sign-off: skew 46.5 ps, port skew 32.4 ps, latency 262.8 ps; route 13 sign-off: skew 45.0 ps, port skew 30.4 ps, latency 258.2 ps, clock slew 27.8 ps; route 12: port skew 17.3 ps | [mesh_port route](runs/mesh_port_route.rst) |
| clock tree, top | five register means within 15 ps at SS and FF | flat timing 7 (route 15, run 15): spread 22.3 ps (slow) and 22.4 ps (fast); run 15's clock pin slew 59.5 ps at the typical corner (limit 60), port skew 32.4 ps; flat timing 6 (route 15, run 14): spread 22.1 ps (slow) and 23.1 ps (fast), `u_port_n` the earliest, the fourth attempt's first routed figure; `reg_clk` registers 513.6 ps from the pin against the top's `clk` registers' 656.3 ps (slow); run 14's clock pin slew 77.1 ps at the typical corner on two far sinks of one leaf net (limit 60); flat timing 5 (run 6): spread 48.0 ps (slow) and 40.3 ps (fast), `u_port_e` and `u_port_w` about 45 ps after the top's registers; at its global route the rebalance had read 12.4 and 13.2 ps; flat timing 4 (run 5): 55.0 and 44.2 ps; flat timing 3 (run 3): 43.6 and 36.5 ps. Three attempts are recorded, and the cause read on run 6 is the partitions' clock pin slew; the fourth attempt (insertion read at each pin's slew) gave 10.8 and 16.0 ps at run 10's global route | [top clock](runs/carnac_rtr_clock.rst), [top sign-off](runs/carnac_rtr_signoff.rst) |
| routing | partition M1-M6, top M1-M7, no overflow | route 15: 0 overflow, 0 router violations (23 min, 8 threads); top run 15's 1,250 ps round 1 (second attempt): every wire again to 0 violations (six passes, 65 min, 14 threads), one net guided by hand; top run 15's ECO stage: every wire again to 0 violations (7 passes, 68 min, 14 threads); top run 14: 0 overflow, 0 router violations (17 passes, 49 min, 14 threads), and again after its hold ECO's reroute; top run 13: 0 overflow at global route; route 14: 0 overflow, 0 router violations (21 min, 8 threads); top runs 8, 9 and 10 at global route: 0 overflow; route 13: 0 overflow, 0 router violations (34 min, 8 threads), and again after the hold ECO; top run 6: 0 overflow, 0 router violations (54 min, 14 threads) | [mesh_port route](runs/mesh_port_route.rst), [top clock](runs/carnac_rtr_clock.rst) |
| DRC, LVS | no class beyond a stock block's | top run 15's 1,250 ps revision: LVS passes, DRC 0 on the 405 of 2,025 windows the deck ran; top run 15: LVS passes, DRC 0 on the 405 of 2,025 windows the deck ran; top run 14: LVS passes, DRC 0 on the 405 of 2,025 windows the deck ran; route 13: 0 and 0 (ASAP7 has no LVS deck, so metal is traced to pins); top run 6: LVS passes, DRC 0 on the 405 of 2,025 windows the deck ran; run 5: M7 and V6 misses where partition strap links meet core straps (fixed in the flow since, after run 6's floorplan) | [top sign-off](runs/carnac_rtr_signoff.rst) |
| IR drop | 1.0% partition, 2.0% top (locked) | route 15 sign-off 0.84%; top run 15 sign-off 1.59%, its 1,250 ps revision 1.67%; top run 14 sign-off 1.56%; route 14 sign-off 0.88%; route 13 sign-off 0.88%, fed where the top's M7 straps cross its M6 pins; top run 6 sign-off 1.22% on each rail, fed at its M7 crossings of a 20 um M8 grid, with the partitions' power counted | [mesh_port route](runs/mesh_port_route.rst), [supply](runs/carnac_rtr_supply.rst) |
| power | reported | partition 63.8 mW on the workload at SS (route 15); 63.7 mW on the workload at SS (route 13); top run 15 344 mW, its 1,250 ps revision 354.1 mW; top run 14 343.1 mW; top run 5 342.4 mW with each partition at route 12's 64.08 mW | [mesh_port route](runs/mesh_port_route.rst), [top sign-off](runs/carnac_rtr_signoff.rst) |
| throughput | 1 flit per cycle per port (goal 0.99) | 1.000, lowest of five inputs, derangement workload | bench `test=workload` |
| head latency | at most 8 cycles | 7 cycles | bench `test=latency` |
| all-to-all | 5 grants per cycle | 5.000 from reset, after two random histories and after each of 32 (`test=all_to_all_histories`, with the refused step; 4.21 after one on the frozen RTL) | bench, [switch pointers](runs/switch_pointers.rst) |
| single-flit stream | 1 flit per cycle | 1.000 on an adaptive VC and 1.000 on the escape VC | bench `test=single_flit,escape_stream` |
| partition outline | 111.5 to 114.0 um square, 52% utilization | 113.94 um square (12,982 um2), 51.9% routed (route 15; the outline follows the synthesized content); 112.86 um square (12,737 um2), 51.9% routed with the SRAMs (route 13) | [mesh_port route](runs/mesh_port_route.rst) |
| top outline | at most 450 um a side, notch 0.4D | D = 449.6 um, notch 179.8 um (run 13, from route 15's 113.94 um); D = 445.5 um, notch 178.2 um before; the layout check passes on run 6 | `check_layout.tcl` |
| link pin order | facing routers line up bit for bit | every outgoing link pin over its incoming twin in the partition (M3 over M5), `u_port_n` over `u_port_s`; the layout check compares 2,348 facing pairs on run 6 with no miss; order tabled in the integration notes | `check_layout.tcl`, [integration](doc/integration.rst) |
| SLVT share | at most 32% per level | 13.8% of the routed partition's cells (route 12), 12.9% of the routed top's (run 6) | `check_layout.tcl` |
| channels | at most 12 um | four of 3.95 um between `u_port_s` and `u_local`'s SRAMs (run 6) | `check_layout.tcl` |
| cells (estimate) | planned about 25,000 per partition and 26,500 in the top | 24,765 and 26,498 synthesized at `VC_COUNT` 3 (the first estimates, 20,000 and 18,000, are corrected in the specification) | [VC_COUNT sizing](runs/vc_count.rst) |
| scan chains | at most about 1,000 flops | partition 927 and 928 flops, all shift in route 15's netlist; top runs 14 and 15 eight of 877 and 878, all shift in their final netlists (chain 16 opening with the 82 `reg_clk` flops); top 16 through the partitions and eight of 874 and 875, all shift in run 6's netlist | `make <level>-dft-layout CHECK_STAGE=6_final` |
| mutants | 85% (all), 70% (control) | partition 100% and 95% with both benches, 90% and 95% with the top bench alone (CI run of `9adfa85`, survivor 105, argued equivalent in the mutation record); earlier 100% and 95% (route 13's sign-off); top 93.3% and 95% (CI run of `9adfa85`: survivors 14 and 24 of all, 97 of control); earlier 90% and 85% with the refused step | [mutation record](runs/mutants.rst) |

## Closed and open

Closed: the specification and interface with the review cases R1 to R21,
two Murphi models and the switch pointer model, the full RTL at
`VC_COUNT` 3 (frozen, with the changes listed under RTL freeze), the
testbench and a partition-level bench, unit benches, constraints by mode for both levels, the partition's outline from
its synthesized content, **the partition signed off on the mended RTL
(SIGNOFF PASS, route 15 from an empty build folder)**, **the partition's
1,250 ps revision signed off (SIGNOFF PASS `mesh_port-eco`, round 1 on
route 15)**, the shift mode timed with `clk` and `reg_clk` as one clock,
with `reg_clk`'s tree brought up to `clk`'s, the top's base at 1,300 ps
in every layout item of sign-off (run 15: timing in both modes, clock and
electrical items with the partition pins' slew bounded by the views, LVS,
DRC, IR; its verdict fails only on the listed `pointer_lock_second`),
the top's 1,250 ps revision in every layout item of sign-off (run 15's
rounds at `f29589b`: setup +6.0 ps, hold +5.8 ps, LVS, DRC, IR 1.67%;
the same single listed miss),
the ECO rounds' stage with its touched-instance count, the link pin order (facing routers line up bit for
bit, held by the layout check), the switch loop's shares set from both
levels' figures, the supply model fed from the tile's M8 grid with the
partition's analysis at the crossings, the top's clock tree built as five
alike branches and balanced again on global routes, the crossbar write and
the switch loop in flat timing, the hold ECO stage in `make signoff`, the
hand-off views (`make handoff`), the integration notes, and the own checks
(scan shift through every chain, four-state reset check, SLVT share,
channel widths, partition utilization, outline and turn-region bounds,
link pin order, partition feed points, the slack at 1,250 ps, the top's
slack on the partition pins, flat timing), each seen failing on a bad
input in CI.

Open, each with its figure in `signoff/pending` or its run record:

- the top's 1,250 ps revision in flat timing: its sign-off on the views
  meets setup (+6.0 ps), hold (+5.8 ps) and slew, but flat timing 8 reads
  the switch loop at -31.2 ps (the worst path, -37.4 ps, enters
  `u_port_w` at `sa_grant[0]` at 171 ps of slew), a link input at
  -16.3 ps and the register means 24.7 ps apart; the mend (views that
  charge a slowly reached pin, or a lower pin slew limit) changes both
  levels' layouts;
- the five register means, 22.3 ps apart at the slow corner and 22.4 ps
  at the fast in flat timing 7 (22.1 and 23.1 ps in flat timing 6), against 15 ps: the fourth attempt (a
  table of insertion against pin slew at each partition pin,
  `runs/carnac_rtr_clock.rst`) halved flat timing 5's 48.0 and 40.3 ps,
  and three earlier attempts are recorded;
- flat timing 7 across the partition edge: a link input at -11.8 ps
  (flat timing 6: -120.3 ps, traced to slew the views did not bound) and a
  path from the core reset's synchronizer into `u_port_e` at -30.4 ps,
  both traced to the partitions' input hold buffers reached at 234 and
  291 ps of slew; the top's sign-off on the views meets both;
- the ECO stage routes every wire again when a round changes anything
  (`eco-reroute`): with only the changed nets' wires destroyed the router
  did not converge; a round that changes nothing now leaves the routed
  database as it stands, and a closing round of threshold-voltage swaps
  (`eco/carnac_rtr/close.tcl`, the revision's round 2) keeps every wire;
- three mutants survive the top's bench in CI (a clock gate's test pin
  inverted, the local port's head queue written on every flit, and a
  route store's slot compare stuck at 1 in the local port's permits), and
  one the partition's (`runs/mutants.rst`);
- the bench's reference model widens a packet's outcome once its escape
  hop went down, and a test that only waits for delivery then returns at
  once; the escape hop check at allocation never binds in the bench, since
  in every link-change test the adaptive output is also the escape hop
  (`runs/mutants.rst`);
- uniform random load gives 0.677 flits per cycle per port (0.670 before
  the refused step); the
  specification explains it as head-of-line blocking in the two FIFO VCs
  (no limit binds it);
- synthesis merges the last select of the credit counters and the front
  tail flops into their update logic, so the grants reach them through
  seven or eight levels although the RTL selects between precomputed values
  at the end; the shares absorb it, and the RTL is unchanged;
- `make signoff` (both revisions, both levels) has not run to its end from
  a clean checkout: the partition's two halves ran step by step from an
  empty build folder (route 15, about 2 h 40 min with the revision on this
  machine), and the top's base takes about five hours more, so the whole
  run is longer than one working session.

Nothing at the top is signed off: only a `SIGNOFF PASS` of the full run
would be.

## Using it

Tools the project needs, all on the build machine's image: the project's
sign-off command `signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`, asap7
platform), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog
(the reset check), and `rumur` for the models.

| command | what it does |
|---|---|
| `.ci/run` (`make ci`) | the test command: unit benches; lock, design, coverage and mutants on the partition with its own bench; lock, design, bench, coverage and mutants on the top; the partition through placement with its CI checks, the floorplan check and the own DFT and layout checks (each also run on its bad input); the top's synthesis; `signoff run --early` on both levels |
| `make bench` | lock, design and bench on both levels |
| `make unit` | the unit benches in `tests/unit` |
| `make bench-vc6` | the bench's timeout, escape hop, alive pulse and register reset tests at `VC_COUNT` 6, on a copy of `rtl/` (in CI) |
| `make mesh_port-place`, `make carnac_rtr-place` | placement of each level, results in `build/flow/<level>/` |
| `make carnac_rtr-top-report` | the top's placement with loop, crossbar and congestion reports |
| `make mesh_port-abstract` | the partition's LEF and slow, typical and fast Liberty for the top |
| `make <level>-dft-layout` | scan shift, reset check and layout check on a level's database (`CHECK_STAGE`, default `3_place`) |
| `make signoff` | both levels to GDS with the hold ECO on each routed database, own checks, `signoff run` on each and the flat timing; a failed check or verdict is listed in `build/signoff/misses.txt` and the run goes on to the next level, then fails |
| `make <level>-eco`, then `make <level>-final` | the ECO stage on the routed database: the repairs of the level's `ECO_REPAIR` on extracted parasitics (hold on the partition; design repair with a 20% slew margin, setup and hold on the top, whose register clock pins over `ECO_CLOCK_SINK_SLEW_PS` move to the nearest leaf of their tree first), then every wire routed again from the guides (a round that changes no cell or net leaves the database as it stands); then the level's closing round `eco/<level>/close.tcl` where there is one (the top's: threshold-voltage swaps only, every wire kept) |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty at three corners and resolved SDC of both modes for each routed level, in `build/handoff/<revision>/<level>/` (`HANDOFF_REVISION`, `HANDOFF_FLOW`) |
| `signoff run signoff/<level>.toml -D flow=FOLDER` | sign-off of a trial build whose flow folder is FOLDER |
| `make flat-timing` | flat timing of both levels from their sign-off outputs, one corner a session |
| `make <level>-slack-eco` | a signed-off level's setup at 1,250 ps from its sign-off folder |
| `make carnac_rtr-port-slack` | the top's worst setup into and out of each group of partition pins at 1,300 ps, the top's side of the partition's shares |
| `make model` | the Murphi models (outside CI) |
| `scripts/vc_count.sh V` | the cell counts behind the `VC_COUNT` choice |
| `scripts/commit_mtimes.py` | dates each tracked file by the last commit that changed it, so that make reruns on a kept `build/` only the stages whose inputs a commit has changed since |

`build/` holds every result and is never committed. Where it is kept across checkouts, run `scripts/commit_mtimes.py` after each checkout and before make: a new checkout dates every file now, and make would otherwise take every kept result as out of date. The flow runs at a fixed thread count a level, since the detailed router's result depends on it: eight for the partition (`FLOW_THREADS`) and 14 for the top (`FLOW_THREADS_carnac_rtr`). The top's detailed routing needed about 31 GB at eight threads.
